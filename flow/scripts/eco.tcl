source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

proc limits_missed {} {
  expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

proc timing_missed {} {
  expr {[worst_slack -max] < 0 || [worst_slack -min] < 0}
}

# pins of every signal net, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {![limits_missed] && ![timing_missed]} {
  utl::info FLW 950 "routed timing and limits met, no ECO"
  exit
}

# repair on the extracted wires
# Each repair runs only for what missed. The router pads hold that is met but
# narrow whenever the hold repair runs, which cost a thousand buffers on the lane.
set block [ord::get_db_block]
for {set round 1} {$round <= 6 && ([limits_missed] || [timing_missed])} {incr round} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {[limits_missed]} {
    repair_design
  }
  if {[timing_missed]} {
    repair_timing_helper -max_buffer_percent 50
  }
  detailed_placement
  check_placement -verbose

  # New and moved cells break the wires of their nets, which are routed again
  # from global routes. Untouched wires stay as they are.
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  utl::info FLW 951 "ECO round $round touched $touched nets"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
write_db $::env(RESULTS_DIR)/5_route.odb
