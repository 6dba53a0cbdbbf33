tb/lpe_tb_pkg.sv
tb/lpe_editor_tb.sv
