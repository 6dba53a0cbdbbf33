create_clock -name core_clk -period 952 [get_ports core_clk]

# scan_en is held at 0 in func, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]
