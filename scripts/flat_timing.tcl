# inputs from the environment
foreach name {FLAT_TOP FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDC FLAT_BLOCK_SDC FLAT_REPORT} {
  if {![info exists ::env($name)]} {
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

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $::env(FLAT_REPORT) w]
puts $out "corner $::env(FLAT_CORNER)"
puts $out "parasitics [expr {[llength $::env(FLAT_PARASITICS)] / 2}] files, unannotated_drivers $unannotated, partly_annotated $partly, open_outputs $open_outputs"
puts $out [format "setup_wns_ps %.1f" $setup]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $out [format "hold_wns_ps %.1f" $hold]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $out "hold_failing_endpoints [sta::endpoint_violation_count min]"

# worst end of each level, by the instance that holds the endpoint
foreach {side path_delay} {setup max hold min} {
  with_output_to_variable ends {report_checks -path_delay $path_delay -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1}
  set worst [dict create]
  foreach line [split $ends \n] {
    if {![regexp {^(\S+)\s.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      continue
    }
    set level [lindex [split $endpoint /] 0]
    if {![regexp {^u_(lane\d|editor)$} $level]} {
      set level top
    }
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $endpoint]
    }
  }
  foreach level [lsort [dict keys $worst]] {
    lassign [dict get $worst $level] slack endpoint
    puts $out [format "%s_worst %-8s %8.1f %s" $side $level $slack $endpoint]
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
if {$setup < 0 || $hold < 0} {
  puts stderr [format "FLAT FAIL: %s setup %.1f ps, hold %.1f ps" $::env(FLAT_CORNER) $setup $hold]
  exit 1
}
puts [format "FLAT PASS: %s setup %.1f ps, hold %.1f ps" $::env(FLAT_CORNER) $setup $hold]
