# inputs from the environment
foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDC FLAT_BLOCK_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "FLAT FAIL: $name is not set"
    exit 1
  }
}

proc require {path} {
  if {![file readable $path]} {
    puts stderr "FLAT FAIL: missing $path"
    exit 1
  }
}

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SDC)] {
  require $path
}
foreach {instance path} $::env(FLAT_PARASITICS) {
  require $path
}

# each level's own netlist, linked under the top from the cells' Liberty alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP) -no_black_boxes]} {
  puts stderr "FLAT FAIL: $::env(FLAT_TOP) does not link from the netlists and libraries given"
  exit 1
}

# Each level's parasitics, a partition's under its instance. The top's file is read
# without a path, and the partitions' after it, since the top's file also holds the
# nets that end at a partition's pins.
proc read_parasitics {} {
  foreach {instance path} $::env(FLAT_PARASITICS) {
    if {$instance eq "-"} {
      set failed [catch {read_spef $path} message]
    } else {
      if {[llength [get_cells -quiet $instance]] != 1} {
        puts stderr "FLAT FAIL: no instance $instance for $path"
        exit 1
      }
      set failed [catch {read_spef -path $instance $path} message]
    }
    if {$failed} {
      puts stderr "FLAT FAIL: $path was not read: $message"
      exit 1
    }
  }
}
read_parasitics

# The top's constraints, then each partition's clock file for what only the partition
# knows (the SRAMs' wider derate). Port budgets count from the built tree, and a load
# set after the parasitics is timed only once they are read again.
set ::clock_tree_built 1
foreach constraints $::env(FLAT_SDC) {
  read_sdc $constraints
}
foreach constraints $::env(FLAT_BLOCK_SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]
read_parasitics

# every driver with a load must have its wires, or the file of its level was not read
# in full; outputs left open (an adder's unused carry) have no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set open_outputs 0
set partly 0
foreach line [split $annotation \n] {
  if {[regexp -nocase {found (\d+) partially} $line -> count]} {
    set partly $count
  }
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads > 0} {
    incr unannotated
  } else {
    incr open_outputs
  }
}

# the partitions, in the order of their parasitics
set instances {}
foreach {instance path} $::env(FLAT_PARASITICS) {
  if {$instance ne "-"} {
    lappend instances $instance
  }
}
set levels [concat top $instances]
set problems {}

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $::env(FLAT_REPORT) w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"
puts $out "parasitics [expr {[llength $::env(FLAT_PARASITICS)] / 2}] files, unannotated_drivers $unannotated, partly_annotated $partly, open_outputs $open_outputs"
puts $out [format "setup_wns_ps %.1f" $setup]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $out [format "hold_wns_ps %.1f" $hold]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $out "hold_failing_endpoints [sta::endpoint_violation_count min]"

# worst end of each path group (a clock, or the crossings' maximum delays) at each
# level, by the instance that holds the endpoint
set endpoints [sta::endpoint_count]
foreach {side path_delay} {setup max hold min} {
  with_output_to_variable ends {report_checks -path_delay $path_delay -group_path_count $endpoints \
    -endpoint_path_count 1 -format end -digits 1}
  set worst [dict create]
  set group ""
  foreach line [split $ends \n] {
    if {[regexp {^m(?:ax|in)_delay/\S+ group (.+)$} $line -> name]} {
      set group [string map {" " _} $name]
    }
    if {![regexp {^(\S+)\s.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      continue
    }
    set level [lindex [split $endpoint /] 0]
    if {$level ni $instances} {
      set level top
    }
    set key [list $group $level]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $endpoint]
    }
  }

  # core clock ends at every level, ring clock ends at the top
  foreach key [concat [lmap level $levels {list core_clk $level}] {{ring_clk top}}] {
    if {![dict exists $worst $key]} {
      lappend problems "no $side check on [lindex $key 0] at [lindex $key 1]"
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack endpoint
    puts $out [format "%s_worst %-10s %-8s %8.1f %s" $side {*}$key $slack $endpoint]
  }
}

# register ports, from each partition's ring node in the top to its cfg_* inputs and back
foreach instance $instances {
  set node [get_cells -quiet u_ring_[string range $instance 2 end].*]
  set inputs [get_pins -quiet -filter "direction == input" $instance/cfg_*]
  set outputs [get_pins -quiet -filter "direction == output" $instance/cfg_*]
  if {![llength $node] || ![llength $inputs] || ![llength $outputs]} {
    lappend problems "$instance has no ring node or no cfg_* pins"
    continue
  }
  foreach {side path_delay} {setup max hold min} {
    foreach {direction selection} [list in [list -from $node -through $inputs] out [list -through $outputs -to $node]] {
      set ends [find_timing_paths -path_delay $path_delay {*}$selection -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend problems "no $side path between $instance cfg_* $direction and its ring node"
        continue
      }
      set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
      puts $out [format "cfg_%s %-8s %-3s %8.1f %s -> %s" $side $instance $direction [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# the cell output or top port that drives a partition's pin
proc driver {pin} {
  foreach candidate [get_fanin -to $pin -pin_levels 1] {
    if {[get_property $candidate is_hierarchical]} {
      continue
    }
    if {[get_property $candidate direction] eq ([get_property $candidate is_port] ? "input" : "output")} {
      return $candidate
    }
  }
  error "no driver found for [get_full_name $pin]"
}

# Earliest arrival at a pin of a partition, and what launches it. The timer puts a
# partition's pin at the output of its driver, so the top's last wire is left out.
proc launch {pin instances} {
  set arrival [get_property $pin arrival_min]
  if {$arrival in {"" INF}} {
    return {}
  }
  set path [sta::vertex_worst_arrival_path [lindex [[driver $pin] vertices] 0] min]
  set start [[$path start_path] pin]
  set start_name [get_full_name $start]
  set start_arrival [sta::time_sta_ui [[$path start_path] arrival]]
  set clock ""
  set edge "^"
  regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge

  # the path's pins run from the driver back to the clock source
  set steps [$path pins]
  set names [lmap step $steps {get_full_name $step}]
  set clock_pin [lindex $steps [lsearch -exact $names $start_name]+1]
  set clock_path {}
  if {[get_property $start is_port]} {
    set launch $start_arrival
    set clock_to_output ""
    set element "top port $start_name"
  } elseif {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
    set launch [get_property $clock_pin arrival_min_[expr {$edge eq "v" ? "fall" : "rise"}]]
    set clock_to_output [expr {$start_arrival - $launch}]
    set clock_path [lreverse [lrange $steps [lsearch -exact $names $start_name]+1 end]]
    set register [get_full_name [$start instance]]
    set level [lindex [split $start_name /] 0]
    if {$level in $instances} {
      # the path leaves the other partition by the net of its output port
      set exit [lindex $steps [lsearch -glob $names $level/*]]
      set element "partition output [get_full_name [get_nets -of_objects $exit]] ($register)"
    } else {
      set element "top register $register"
    }
  } else {
    set launch $start_arrival
    set clock_to_output ""
    set element "unclocked start $start_name"
  }
  return [dict create arrival $arrival launch $launch clock_to_output $clock_to_output \
    wire [expr {$arrival - $start_arrival}] element $element clock $clock edge $edge clock_path $clock_path]
}

# derate pessimism on the clock pins that two paths share, each given from the source
proc common_pessimism {first second edge} {
  set shared ""
  foreach one $first other $second {
    if {$one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other]} {
      break
    }
    set shared $one
  }
  if {$shared eq ""} {
    return 0.0
  }
  set transition [expr {$edge eq "v" ? "fall" : "rise"}]
  expr {[get_property $shared arrival_max_$transition] - [get_property $shared arrival_min_$transition]}
}

# input groups of each partition, with the minimum arrival that it was closed with
source [file join [file dirname [file normalize [info script]]] .. constraints partition_budgets.tcl]

# Hold budgets of the partitions' inputs are taken at the fast corner. The mean
# skips macros and clock gates, as the constraints' reference pin does.
if {$::env(FLAT_CORNER) eq "fast"} {
  set clock_late [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level in $instances} {
      dict lappend clock_late $level [get_property $pin arrival_max_rise]
    }
  }

  puts $out ""
  puts $out "partition input budgets (ps), from the earliest pin of each group"
  puts $out "  mean_clock   mean late core_clk arrival at the partition's own register clock pins"
  puts $out "  min_delay    earliest arrival at a pin of the group, early derate, less mean_clock"
  puts $out "  clk_to_q     smallest clock to output of the register that launches that pin"
  puts $out "  wire         buffers and wires from that register to the pin's driver output"
  puts $out "  offset       mean_clock less the early clock arrival at that register"
  puts $out "  max_offset   the largest offset over the group's pins"
  puts $out "  common       late less early arrival at the last clock pin that register shares with the partition"
  puts $out "  min_delay = clk_to_q + wire - offset, and min_delay + common leaves out the derates on the shared"
  puts $out "  clock path. A pin driven from a top port keeps a budget of 0."
  puts $out "  budget       the minimum arrival that the partition was closed with (constraints/partition_budgets.tcl)"
  puts $out "  margin       min_delay + common - budget, which must not be negative"
  foreach instance $instances {
    set module [get_property [get_cells $instance] ref_name]
    if {![dict exists $clock_late $instance] || [catch {partition_input_budgets $module} groups]} {
      lappend problems "no registers or no input groups for $instance ($module)"
      continue
    }
    set latencies [dict get $clock_late $instance]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set clock_entry [sta::vertex_worst_arrival_path [lindex [[driver [get_pins $instance/core_clk]] vertices] 0] max]
    set partition_clock_path [lreverse [$clock_entry pins]]
    puts $out ""
    puts $out [format "%s %s mean_clock %.1f over %d registers" $instance $module $mean [llength $latencies]]
    puts $out [format "%-8s %-10s %5s %9s %8s %6s %6s %10s %6s %6s %6s  %s" instance group pins min_delay clk_to_q wire \
      offset max_offset common budget margin "pin and driver"]

    set covered {}
    foreach {group pattern budget} $groups {
      set pins [get_pins -quiet -filter "direction == input" $instance/$pattern]
      if {![llength $pins]} {
        lappend problems "$instance has no inputs $pattern"
        continue
      }
      set earliest {}
      set widest ""
      set constants {}
      set untimed {}
      set unloaded 0
      foreach pin $pins {
        set name [get_full_name $pin]
        lappend covered $name
        set found [launch $pin $instances]
        if {![dict size $found] && ![llength [get_fanout -from $pin -pin_levels 1]]} {
          incr unloaded
          continue
        }
        if {![dict size $found]} {
          with_output_to_variable value {report_constant $pin}
          if {[lindex $value end] in {0 1}} {
            lappend constants $pin [lindex $value end]
          } else {
            lappend untimed $name
          }
          continue
        }
        if {[dict get $found clock] ne "core_clk"} {
          lappend problems "$name is launched by [dict get $found clock], not core_clk"
        }
        set offset [expr {$mean - [dict get $found launch]}]
        if {$widest eq "" || $offset > $widest} {
          set widest $offset
        }
        if {![dict size $earliest] || [dict get $found arrival] < [dict get $earliest arrival]} {
          set earliest [dict replace $found pin $name offset $offset]
        }
      }

      if {[llength $untimed]} {
        lappend problems "[llength $untimed] loaded $instance $group pins have no arrival, [lindex $untimed 0] first"
      }

      # a group that case analysis holds constant has no arrival to budget
      if {![dict size $earliest] && ![llength $constants]} {
        set text [expr {[llength $untimed] ? "no arrival at [llength $untimed] loaded pins" : "no loads in the partition"}]
        puts $out [format "%-8s %-10s %5d   %s" $instance $group [llength $pins] $text]
        continue
      }
      if {![dict size $earliest]} {
        lassign $constants pin value
        set source [get_fanin -to $pin -startpoints_only -trace_arcs all]
        puts $out [format "%-8s %-10s %5d   held at %s in this mode, from %s" $instance $group [llength $pins] $value \
          [join [lmap item $source {expr {[get_property $item is_port] ? "top port [get_full_name $item]" : [get_full_name $item]}}] ", "]]
        continue
      }
      set clock_to_output [dict get $earliest clock_to_output]
      set common "-"
      if {$clock_to_output ne ""} {
        set common [format %.1f [common_pessimism [dict get $earliest clock_path] $partition_clock_path \
          [dict get $earliest edge]]]
        set clock_to_output [format %.1f $clock_to_output]
      } else {
        set clock_to_output "-"
      }
      set min_delay [expr {[dict get $earliest arrival] - $mean}]
      set margin [expr {$min_delay + ($common eq "-" ? 0.0 : $common) - $budget}]
      puts $out [format "%-8s %-10s %5d %9.1f %8s %6.1f %6.1f %10.1f %6s %6s %6.1f  %s" $instance $group [llength $pins] \
        $min_delay $clock_to_output [dict get $earliest wire] [dict get $earliest offset] $widest $common $budget \
        $margin [dict get $earliest pin]]
      if {$margin < 0.0} {
        lappend problems [format "%s %s arrives %.1f ps before its budget of %s ps (%s)" $instance $group [expr {-$margin}] \
          $budget [dict get $earliest pin]]
      }
      set indent [string repeat " " 78]
      puts $out $indent[dict get $earliest element]
      if {[llength $constants]} {
        puts $out "$indent[expr {[llength $constants] / 2}] pins held constant"
      }
      if {$unloaded} {
        puts $out "$indent$unloaded pins without loads"
      }
    }

    # every input but the clock belongs to a group
    foreach pin [get_pins -filter "direction == input" $instance/*] {
      set name [get_full_name $pin]
      if {$name ni $covered && $name ne "$instance/core_clk"} {
        lappend problems "$name is in no input group"
      }
    }
  }
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT).paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT).paths

if {$unannotated > 0 || $partly > 0} {
  puts stderr "FLAT FAIL: $unannotated drivers have no parasitics and $partly only some"
  exit 1
}
foreach problem $problems {
  puts stderr "FLAT FAIL: $problem"
}
if {[llength $problems]} {
  exit 1
}
set run "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {$setup < 0 || $hold < 0} {
  puts stderr [format "FLAT FAIL: %s setup %.1f ps, hold %.1f ps" $run $setup $hold]
  exit 1
}
puts [format "FLAT PASS: %s setup %.1f ps, hold %.1f ps" $run $setup $hold]
