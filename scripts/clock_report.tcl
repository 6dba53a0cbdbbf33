source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB).odb

# The stage's constraints name the slow library in set_driving_cell, which a
# session of another corner lacks; the drivers do not bear on the tree.
set source [open $::env(RESULTS_DIR)/$::env(CLOCK_DB).sdc]
set constraints [open $::env(OBJECTS_DIR)/$::env(CLOCK_DB)_$::env(CLOCK_CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/$::env(CLOCK_DB)_$::env(CLOCK_CORNER).sdc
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

# walk the tree from the port through buffers, inverters and clock gates
set clock_port [get_ports $::env(CLOCK_PORT)]
set queue [list [get_nets -of_objects $clock_port]]
set seen {}
set tree_pins {}
set sinks {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree_pins $output
        lappend queue [get_nets -of_objects $output]
      }
    } else {
      lappend sinks $pin
    }
  }
}

# insertion delay at each sink, midway between early and late arrival
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

set flop_latencies {}
set sram_latencies {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    lappend sram_latencies [latency $pin]
  } else {
    lappend flop_latencies [latency $pin]
  }
}
lassign [summary [concat $flop_latencies $sram_latencies]] lowest mean highest
lassign [summary $flop_latencies] flop_lowest flop_mean flop_highest

# slew at every pin of the tree, clock pins included
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]
set over 0
if {$limit ne ""} {
  foreach pin $tree_pins {
    if {[get_property $pin slew_max] > $limit} {
      incr over
    }
  }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $::env(CLOCK_CORNER)"
puts $out "sinks [llength $sinks] flops [llength $flop_latencies] srams [llength $sram_latencies]"
puts $out "insertion_ps [format %.1f $mean] min [format %.1f $lowest] max [format %.1f $highest]"
puts $out "skew_ps [format %.1f [expr {$highest - $lowest}]]"
puts $out "flop_skew_ps [format %.1f [expr {$flop_highest - $flop_lowest}]]"
if {[llength $sram_latencies] > 0} {
  lassign [summary $sram_latencies] sram_lowest sram_mean sram_highest
  puts $out "sram_insertion_ps [format %.1f $sram_mean] min [format %.1f $sram_lowest] max [format %.1f $sram_highest]"
  puts $out "sram_offset_ps [format %.1f [expr {$sram_mean - $flop_mean}]]"
}
puts $out "tree_pins [llength $tree_pins]"
puts $out "clock_slew_max_ps [format %.1f $worst_slew] at $worst_pin"
if {$limit ne ""} {
  puts $out "clock_slew_limit_ps $limit over $over"
}
close $out

if {$over > 0} {
  utl::error FLW 940 "$over clock pins over the slew limit of $limit ps"
}
if {[llength $sram_latencies] > 0 && abs($sram_mean - $flop_mean) > $::env(CTS_MAX_SKEW)} {
  utl::error FLW 941 "SRAM clock pins [format %.1f [expr {$sram_mean - $flop_mean}]] ps off the flops,\
    over $::env(CTS_MAX_SKEW) ps"
}
