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

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i <= $last} {incr i} {
    set x1 [lindex $xs [expr {$i + 1}]]
    if {$x <= $x1 || $i == $last} {
      set x0 [lindex $xs $i]
      set y0 [lindex $ys $i]
      set y1 [lindex $ys [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# A partition's registers lie behind its own tree. Its view states that tree as the min and
# max clock-tree-path arcs of the clock pin, and the top is balanced to the midway value at
# the slew that reaches the pin, as sign-off takes each register's latency midway.
proc internal_latency {lib_file pin_name slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $body]
    if {$at < 0} {
      utl::error FLW 975 "$lib_file states no $type for $pin_name"
    }
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $body $at end] -> template table
    set template_at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"\)} [string range $text $template_at [expr {$template_at + 400}]] -> index
    lappend values [interpolate [split $index ,] [split $table ,] $slew]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# the top's own registers on the clock, without clock gates and partitions
set latencies {}
foreach pin [all_registers -clock_pins -rise_clock $::env(CLOCK_PORT) -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend latencies [latency $pin]
}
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

set worst 0.0
foreach cell [get_cells -filter "is_macro"] {
  set master [get_property $cell ref_name]
  set pin [get_pins -of_objects $cell -filter "name == $::env(CLOCK_PORT)"]
  set lib [lsearch -inline $::env(LIB_FILES) */${master}_*.lib]
  set slew [get_property $pin slew_max]
  set internal [internal_latency $lib $::env(CLOCK_PORT) $slew]
  set arrival [latency $pin]
  set offset [expr {$arrival + $internal - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  puts $out [format "partition %s pin_ps %.1f slew_ps %.1f internal_ps %.1f registers_ps %.1f offset_ps %.1f" \
    [get_full_name $cell] $arrival $slew $internal [expr {$arrival + $internal}] $offset]
}
puts $out [format "partition_offset_max_ps %.1f" $worst]
close $out

if {$worst > $::env(CTS_MAX_SKEW)} {
  utl::error FLW 976 [format "a partition's registers are clocked %.1f ps off the top's, over %s ps" \
    $worst $::env(CTS_MAX_SKEW)]
}
