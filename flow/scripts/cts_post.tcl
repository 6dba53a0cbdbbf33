# port budgets against the built tree
# The constraints place port delays on the registers' mean clock arrival, which
# exists only once the tree is built, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# chains again, now with the tree's leaves, so that a link crosses branches only
# where two leaf groups meet
source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
detailed_placement
estimate_parasitics -placement

# setup and hold at both corners
# Hold repair pads every input that the constraints let arrive with the mean clock,
# and the scan paths between branches of the tree, more than the default 20% of cells.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
