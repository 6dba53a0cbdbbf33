# The streams and headers cross two lanes in one cycle, and design repair alone leaves
# small drivers on their long wires. Setup is repaired here with scan_en held at 0, as in
# func, because the flow's constraints time scan_en as data at the functional clock.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin 10
unset_case_analysis [get_ports scan_en]
