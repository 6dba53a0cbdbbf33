+define+LPE_TB_PORT_PROBE
tb/lpe_tb_pkg.sv
tb/bootes_lpe_tb.sv
