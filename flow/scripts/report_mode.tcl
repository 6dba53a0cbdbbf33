source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

foreach constraints $::env(MODE_SDC) {
  read_sdc $constraints
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(MODE_REPORT) w]
puts $out "mode $::env(MODE_NAME)"
puts $out "wns_ps [format %.1f [worst_slack -max]]"
puts $out "tns_ps [format %.1f [total_negative_slack -max]]"
puts $out "hold_ps [format %.1f [worst_slack -min]]"
puts $out "failing_endpoints [sta::endpoint_violation_count max]"
close $out

report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(MODE_PATHS)
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $::env(MODE_PATHS)
