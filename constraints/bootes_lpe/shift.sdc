create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is held at 1 in shift, so every scan flop takes its SI input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
