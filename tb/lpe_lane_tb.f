tb/lpe_tb_pkg.sv
tb/lpe_lane_tb.sv
