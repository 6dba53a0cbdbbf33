# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# The flow's constraints leave scan_en free, so that hold repair takes in the shift
# paths. Its setup paths are dropped here and in every later step, since both modes hold
# scan_en constant. At the functional clock those to the ring registers could never meet
# the crossing bound of one core period, which starts after the port's input delay.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Some 4,000 west band ends need about 50 ps of hold at FF, since their inputs may
# arrive with the registers' mean clock. The kit's delay cells, which the flow bars
# with every other *xp* cell, give that in fewer cells than buffers do.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

# nets into the partitions' clock pins
# The tree's double spacing left global routing one track short where a leaf net meets
# a lane's clock pin at the lane's edge, so these short nets take the default rule.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [[$inst findITerm core_clk] getNet] setNonDefaultRule NULL
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
