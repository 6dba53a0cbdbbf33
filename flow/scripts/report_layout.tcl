source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_DB).odb $::env(LAYOUT_DB).sdc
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
    # one rules file, so the same extraction stands for both corners
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(LAYOUT_SPEF)
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt 0
set flops 0
set clock_buffers 0
set hold_buffers 0
set cell_area 0.0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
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
  if {[string match clkbuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# scan enable tree: buffers below the port and the largest fanout of one of its nets
set scan_buffers 0
set scan_fanout 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}

set out [open $::env(LAYOUT_REPORT) w]
puts $out "wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $out "tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts $out "wns_fast_ps [format %.1f [worst_slack -max -corner fast]]"
puts $out "hold_ps [format %.1f [worst_slack -min -corner fast]]"
puts $out "hold_slow_ps [format %.1f [worst_slack -min -corner slow]]"
puts $out "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $out "cells $cells"
puts $out "scan_flops $flops"
puts $out "clock_buffers $clock_buffers"
puts $out "hold_buffers $hold_buffers"
puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "utilization_pct [format %.1f [expr {100.0 * $instance_area / $core_area}]]"
puts $out "max_slew_violations [sta::max_slew_violation_count]"
puts $out "max_cap_violations [sta::max_capacitance_violation_count]"
puts $out "max_fanout_violations [sta::max_fanout_violation_count]"
puts $out "scan_enable_buffers $scan_buffers"
puts $out "scan_enable_max_fanout $scan_fanout"

# router figures, read from the stage's own report and log
if {[info exists ::env(LAYOUT_DRC)] && [file exists $::env(LAYOUT_DRC)]} {
  set report [open $::env(LAYOUT_DRC)]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts $out "drc $violations"
}
if {[info exists ::env(LAYOUT_ROUTE_LOG)]} {
  set log [open $::env(LAYOUT_ROUTE_LOG)]
  set text [read $log]
  close $log
  # last congestion table of the log, after the repairs' incremental routes
  set overflow ""
  foreach {line value} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} $text] {
    set overflow $value
  }
  puts $out "overflow $overflow"
}
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(LAYOUT_REPORT).paths
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(LAYOUT_REPORT).paths
