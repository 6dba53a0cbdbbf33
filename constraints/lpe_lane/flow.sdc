create_clock -name core_clk -period 952 [get_ports core_clk]

# scan_en stays free here, so the flow times the shift paths at the functional
# clock and repairs their hold too
