# Partition inputs held to their budgets
# Each partition was closed with a minimum arrival at its inputs, counted from the mean
# clock of its own registers (constraints/partition_budgets.tcl). The view's hold arc
# asks only for what the partition's logic needs, so the earliest inputs may meet it and
# still break the budget (lane 2 descriptors -1.7 ps against 5 ps on gds-8). A minimum
# delay on such a pin adds to the hold requirement the difference, at the fast corner.
source $::env(PROJECT_FLOW)/../constraints/partition_budgets.tcl

# Hold requirement at each pin, less the clock pessimism that it already takes off,
# from one report of the earliest path to each pin
proc hold_requirements {pins corner} {
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1 -digits 3
  }
  set result [dict create]
  set last ""
  set pessimism 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s} $line -> name]} {
      set last $name
    } elseif {[regexp {^\s*-?[\d.]+\s+data arrival time} $line]} {
      set endpoint $last
      set pessimism 0.0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> required] && [info exists endpoint]} {
      dict set result $endpoint [list $required $pessimism]
      unset endpoint
    }
  }
  return $result
}

# the view's max_clock_tree_path arc of a clock pin at a given slew
proc latest_latency {lib_file pin_name slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set at [string first "timing_type : max_clock_tree_path" $body]
  if {$at < 0} {
    utl::error FLW 980 "$lib_file states no max_clock_tree_path for $pin_name"
  }
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $body $at end] -> template table
  set template_at [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]*)"\)} [string range $text $template_at [expr {$template_at + 400}]] -> index
  interpolate [split $index ,] [split $table ,] $slew
}

proc late_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    utl::error FLW 979 "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return $late
}

proc hold_partition_budgets {corner lib_files late_derate} {
  set total 0
  foreach cell [get_cells -filter is_macro] {
    set inst [get_full_name $cell]
    set module [get_property $cell ref_name]
    set lib [lsearch -inline $lib_files */${module}_*.lib]
    if {$lib eq ""} {
      continue
    }
    # The budget counts from the partition's mean register clock, late, as flat timing
    # takes it. The view's midway tree latency under the late derate ran 9 to 13 ps
    # under that mean on the first top built so (editor pb1 missed by 16.8 ps), so
    # the latest register's latency stands in for the mean.
    set clock_pin [get_pins $inst/core_clk]
    set reference [expr {[late_latency $clock_pin core_clk $corner] \
      + $late_derate * [latest_latency $lib core_clk [get_property $clock_pin slew_max]]}]
    foreach {group pattern budget} [partition_input_budgets $module] {
      set count 0
      set largest 0.0
      set pins [get_pins -quiet -filter "direction == input" $inst/$pattern]
      set checks [expr {[llength $pins] ? [hold_requirements $pins $corner] : {}}]
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $checks $name]} {
          continue
        }
        lassign [dict get $checks $name] required pessimism
        set extra [expr {$reference + $pessimism + $budget - $required}]
        if {$extra > 0.0} {
          set_min_delay [format %.1f $extra] -to $pin
          incr count
          set largest [expr {max($largest, $extra)}]
        }
      }
      if {$count} {
        utl::info FLW 978 [format "%s %s: %d pins held to %s ps, up to %.1f ps over their hold arcs" \
          $inst $group $count $budget $largest]
      }
      incr total $count
    }
  }
  return $total
}
