source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set instance_area [expr {$instance_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}

set out [open $::env(PLACED_REPORT) w]
puts $out "wns_ps [format %.1f [worst_slack -max]]"
puts $out "tns_ps [format %.1f [total_negative_slack -max]]"
puts $out "hold_ps [format %.1f [worst_slack -min]]"
puts $out "cells $cells"
puts $out "scan_flops $flops"
puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "utilization_pct [format %.1f [expr {100.0 * $instance_area / $core_area}]]"
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(PLACED_PATHS)
report_tns
report_wns
write_def $::env(PLACED_DEF)
