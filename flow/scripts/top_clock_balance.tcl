source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB).odb

# The stage's constraints name the slow library in set_driving_cell. The cell is kept,
# from this session's library, since its slew reaches the tree at the clock pin.
set source [open $::env(RESULTS_DIR)/$::env(CLOCK_DB).sdc]
set constraints [open $::env(OBJECTS_DIR)/$::env(CLOCK_DB)_balance_$::env(CLOCK_CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $constraints $line
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/$::env(CLOCK_DB)_balance_$::env(CLOCK_CORNER).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

switch $::env(CLOCK_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(CLOCK_SPEF)
  }
}

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

source $::env(PROJECT_FLOW)/scripts/top_clock_latency.tcl

set latencies [lmap pin [top_register_pins $::env(CLOCK_PORT)] {latency $pin}]
set sorted [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $::env(CLOCK_CORNER)"
puts $out "registers [llength $latencies]"
puts $out [format "insertion_ps %.1f min %.1f max %.1f" $mean [lindex $sorted 0] [lindex $sorted end]]
puts $out [format "skew_ps %.1f" [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

set trunk [get_cells -quiet core_clk_spine*]
if {[llength $trunk] == 1} {
  set trunk_in [get_pins -of_objects $trunk -filter "direction == input"]
  set box [[[ord::get_db_block] findInst [get_full_name $trunk]] getBBox]
  puts $out [format "trunk %s at %.1f %.1f arrival_ps %.1f" [get_full_name $trunk] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [latency $trunk_in]]
}

# On global routes the bound holds for the offset expected once extracted.
set worst 0.0
foreach cell [get_cells -filter "is_macro"] {
  set master [get_property $cell ref_name]
  set pin [get_pins -of_objects $cell -filter "name == $::env(CLOCK_PORT)"]
  set lib [lsearch -inline $::env(LIB_FILES) */${master}_*.lib]
  set slew [get_property $pin slew_max]
  set internal [internal_latency $lib $::env(CLOCK_PORT) $slew]
  set arrival [latency $pin]
  set offset [expr {$arrival + $internal - $mean}]
  set line [format "partition %s pin_ps %.1f slew_ps %.1f internal_ps %.1f registers_ps %.1f offset_ps %.1f" \
    [get_full_name $cell] $arrival $slew $internal [expr {$arrival + $internal}] $offset]
  if {$::env(CLOCK_PARASITICS) eq "global_routing"} {
    set upstream [latency [delay_chain_input $pin]]
    set offset [routed_offset $upstream [expr {$arrival - $upstream}] $internal $mean]
    append line [format " extracted_offset_ps %.1f" $offset]
  }
  set worst [expr {max($worst, abs($offset))}]
  puts $out $line
}
puts $out [format "partition_offset_max_ps %.1f" $worst]
close $out

# On the extracted layout, a miss listed in signoff/pending under partition_clock_offset
# stays open and lets the stage finish, and a listed item that passes is a stale row.
set listed 0
set pending [file join $::env(PROJECT_FLOW) .. signoff pending]
if {$::env(CLOCK_PARASITICS) eq "extracted" && [file readable $pending]} {
  set rows [open $pending]
  foreach row [split [read $rows] \n] {
    if {[lindex $row 0] eq "partition_clock_offset"} {
      set listed 1
    }
  }
  close $rows
}
set over [expr {$worst > $::env(CTS_MAX_SKEW)}]
if {$over && !$listed} {
  utl::error FLW 976 [format "a partition's registers are clocked %.1f ps off the top's, over %s ps" \
    $worst $::env(CTS_MAX_SKEW)]
} elseif {$over} {
  utl::warn FLW 977 [format "OPEN partition_clock_offset: %.1f ps at %s, over %s ps (signoff/pending)" \
    $worst $::env(CLOCK_CORNER) $::env(CTS_MAX_SKEW)]
} elseif {$listed && $::env(CLOCK_CORNER) eq "slow" && $worst <= $::env(CTS_MAX_SKEW)} {
  utl::error FLW 978 [format "STALE partition_clock_offset: %.1f ps at %s is within %s ps, remove the row" \
    $worst $::env(CLOCK_CORNER) $::env(CTS_MAX_SKEW)]
}
