create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en stays free here, so the flow times the shift paths at the functional
# clocks and repairs their hold too
