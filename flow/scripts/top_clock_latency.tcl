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

# latency of a rising clock at a pin, midway between early and late, in one corner
proc pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    utl::error FLW 977 "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# the top's own registers on the clock, without clock gates and partitions
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# mean latency of the top's own registers in one corner
proc mean_register_latency {clock corner} {
  set latencies [lmap pin [top_register_pins $clock] {pin_latency $pin $clock $corner}]
  expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}
}

# input of the delay cells in front of a partition's clock pin, or the pin itself
proc delay_chain_input {pin} {
  set input $pin
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match *_clock_delay* [get_full_name $cell]]} {
      return $input
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Global routes overstate long clock wires. From the tree after the clock-tree step to the
# extracted layout, the top's registers went from 516.2 to 434.6 ps at SS (0.842), the
# branches up to the partitions' delay cells kept 0.74 to 0.77 of their delay (0.75 is
# taken), and the delay cells kept their 17 ps each, so partitions balanced on global
# routes came out 30 to 38 ps late. This gives a partition's offset expected once extracted.
proc routed_offset {upstream chain internal mean} {
  expr {0.75 * $upstream + $chain + $internal - 0.842 * $mean}
}
