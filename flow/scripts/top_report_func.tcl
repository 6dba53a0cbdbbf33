source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB).odb

# port budgets count from the built tree
set ::clock_tree_built 1
foreach constraints $::env(MODE_SDC) {
  read_sdc $constraints
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

switch $::env(LAYOUT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(LAYOUT_SPEF)
    }
  }
}

set out [open $::env(MODE_REPORT) w]
puts $out "mode $::env(MODE_NAME)"
puts $out "wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $out "tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts $out "wns_fast_ps [format %.1f [worst_slack -max -corner fast]]"
puts $out "hold_ps [format %.1f [worst_slack -min -corner fast]]"
puts $out "hold_slow_ps [format %.1f [worst_slack -min -corner slow]]"
puts $out "failing_endpoints [sta::endpoint_violation_count max]"
puts $out "hold_failing_endpoints [sta::endpoint_violation_count min]"
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(MODE_PATHS)
report_checks -path_delay min -corner fast -group_path_count 10 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(MODE_PATHS)
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end >> $::env(MODE_PATHS)
