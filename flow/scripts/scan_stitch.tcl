set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate above a clock net, through buffers and inverters, as
# {gate NAME NET_ABOVE}, or {port NAME} where no gate lies between.
proc clock_gate {net} {
  global clock_gate_of
  set start $net
  while {$net ne "NULL"} {
    if {[info exists clock_gate_of($net)]} {
      return [set clock_gate_of($start) $clock_gate_of($net)]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [set clock_gate_of($start) [list port [$bterm getName]]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [set clock_gate_of($start) [list gate [$inst getName] [[$inst findITerm CLK] getNet]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [set clock_gate_of($start) [list none ""]]
}

# clock port behind a clock net, through any number of gates
proc clock_source {net} {
  while 1 {
    set gate [clock_gate $net]
    switch [lindex $gate 0] {
      port {return [lindex $gate 1]}
      gate {set net [lindex $gate 2]}
      default {return ""}
    }
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# flops in strips across one axis, each strip walked opposite to the last,
# starting at the strip and end nearest the given point
proc serpentine {flops axis strip start} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set lowest 1e9
  set highest -1e9
  set low_across 1e9
  set high_across -1e9
  foreach entry $flops {
    set value [lindex $entry 1 $along]
    set lowest [expr {min($lowest, $value)}]
    set highest [expr {max($highest, $value)}]
    set value [lindex $entry 1 $across]
    set low_across [expr {min($low_across, $value)}]
    set high_across [expr {max($high_across, $value)}]
  }
  set strips {}
  foreach entry $flops {
    dict lappend strips [expr {int(([lindex $entry 1 $along] - $lowest) / $strip)}] $entry
  }
  set indexes [lsort -integer [dict keys $strips]]
  if {abs([lindex $start $along] - $highest) < abs([lindex $start $along] - $lowest)} {
    set indexes [lreverse $indexes]
  }
  set rising [expr {[lindex $start $across] <= ($low_across + $high_across) / 2.0}]
  set order {}
  foreach index $indexes {
    set members [lsort -real -index [list 1 $across] [dict get $strips $index]]
    if {!$rising} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set rising [expr {!$rising}]
  }
  return $order
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $port for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Take apart what fed a pin that was disconnected: repair buffers and ties whose
# nets now have no load, back to the first net that still has one.
proc drop_feed {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      return
    } else {
      return
    }
  }
}

# keys of a dict of flop lists, nearest first from a point and then from the end of
# each walk, with an optional key held back for the end
proc nearest_order {groups here {final ""}} {
  set order {}
  set pending [dict remove $groups $final]
  while {[dict size $pending] > 0} {
    set best ""
    set best_distance 1e9
    dict for {key group} $pending {
      foreach entry $group {
        set gap [distance [lindex $entry 1] $here]
        if {$gap < $best_distance} {
          set best $key
          set best_distance $gap
        }
      }
    }
    lappend order $best
    set here [lindex [walk_group [dict get $pending $best] $here] end 1]
    dict unset pending $best
  }
  if {$final ne ""} {
    lappend order $final
  }
  return $order
}

proc walk_group {flops here} {
  return [serpentine $flops $::split_axis $::strip_width $here]
}

proc first_stage {entry} {
  return [regexp {\.stage1\M} [[lindex $entry 0] getName]]
}

set chains $::env(SCAN_CHAINS)
set ::split_axis [expr {[info exists ::env(SCAN_SPLIT_AXIS)] ? $::env(SCAN_SPLIT_AXIS) : "x"}]
set ::strip_width [expr {[info exists ::env(SCAN_STRIP_WIDTH)] ? $::env(SCAN_STRIP_WIDTH) : 6.0}]
set along [expr {$::split_axis eq "x" ? 0 : 1}]

# Scan flops by clock domain, by clock gate (the flops with none by clock net) and by
# clock net. Before the tree a gate drives one net, and after it a gate's flops hang on
# several leaves. The script also runs again on a built tree, so the links of an
# earlier run, and any buffers on them, are taken apart first.
set flops {}
foreach inst [$::block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains {}
foreach inst $flops {
  set si [$inst findITerm SI]
  set old [$si getNet]
  if {$old ne "NULL"} {
    $si disconnect
    drop_feed $old
  }
  set leaf [[$inst findITerm CLK] getNet]
  set source [clock_source $leaf]
  set gate [clock_gate $leaf]
  set group [expr {[lindex $gate 0] eq "gate" ? [lindex $gate 1] : [$leaf getName]}]
  dict lappend domains $source [list $inst [center [$inst getBBox]] $group [$leaf getName]]
}
foreach source [dict keys $domains] {
  utl::info FLW 921 "[llength [dict get $domains $source]] scan flops on clock '$source'"
}

set clocks {}
foreach chain $chains {
  dict lappend clocks [lindex $chain 2] $chain
}
foreach source [dict keys $domains] {
  if {![dict exists $clocks $source]} {
    utl::error FLW 922 "scan flops on clock '$source' have no chain"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains[expr {[info exists ::clock_tree_built] ? "_cts" : ""}].txt w]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
foreach source [dict keys $clocks] {
  # The domain's groups lie along the split axis by their centres, each group's flops
  # by position, and the chains take equal shares of that list. A group is cut only
  # where one chain ends and the next begins.
  set groups {}
  foreach entry [dict get $domains $source] {
    dict lappend groups [lindex $entry 2] $entry
  }
  set ranked {}
  dict for {key group} $groups {
    set sum 0.0
    foreach entry $group {
      set sum [expr {$sum + [lindex $entry 1 $along]}]
    }
    lappend ranked [list [expr {$sum / [llength $group]}] [lsort -real -index [list 1 $along] $group]]
  }
  set members {}
  foreach group [lsort -real -index 0 $ranked] {
    lappend members {*}[lindex $group 1]
  }

  set domain_chains [dict get $clocks $source]
  set count [llength $domain_chains]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $domain_chains $k] scan_in scan_out
    set share [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set start [center [[$::block findBTerm $scan_in] getBBox]]
    set finish [center [[$::block findBTerm $scan_out] getBBox]]

    # the chain ends at its flop nearest the output pin, never on a synchronizer's first stage
    set last ""
    foreach entry $share {
      if {[first_stage $entry]} {
        continue
      }
      if {$last eq "" || [distance [lindex $entry 1] $finish] < [distance [lindex $last 1] $finish]} {
        set last $entry
      }
    }
    if {$last eq ""} {
      utl::error FLW 924 "chain $scan_in has no flop that may end it"
    }

    # groups nearest first from the input pin, then their nets the same way, with the
    # last flop's group and net held back for the end
    set outer {}
    foreach entry $share {
      dict lappend outer [lindex $entry 2] $entry
    }
    set order {}
    set here $start
    foreach group [nearest_order $outer $start [lindex $last 2]] {
      set inner {}
      foreach entry [dict get $outer $group] {
        dict lappend inner [lindex $entry 3] $entry
      }
      set final [expr {$group eq [lindex $last 2] ? [lindex $last 3] : ""}]
      foreach leaf [nearest_order $inner $here $final] {
        if {$group eq [lindex $last 2] && $leaf eq $final} {
          set walk [lreverse [walk_group [dict get $inner $leaf] [lindex $last 1]]]
          set walk [lsearch -all -inline -not -exact $walk $last]
          lappend walk $last
        } else {
          set walk [walk_group [dict get $inner $leaf] $here]
        }
        lappend order {*}$walk
        set here [lindex $walk end 1]
      }
    }

    set previous [port_net $scan_in]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN "scan_chain${chain_index}_$position"]
      incr position
    }

    # The port's own buffer from placement takes the last flop, and stands at the pin.
    # A tie that held the output low in the netlist goes.
    set out_net [port_net $scan_out]
    set driver [net_driver $out_net]
    set buffer NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      drop_feed $input
    } else {
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $::block $buffer_master "scan_out_buffer$chain_index"]
      [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $previous
    lassign $finish px py
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], int($px * $::dbu)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], int($py * $::dbu)))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set groups_walked 0
    set previous_key ""
    foreach entry $order {
      set key [list [lindex $entry 2] [lindex $entry 3]]
      if {$key ne $previous_key} {
        incr groups_walked
        set previous_key $key
      }
    }
    puts $report "chain $chain_index $scan_in $scan_out clock $source length [llength $order] groups $groups_walked inversions [llength $order]"
    foreach entry $order {
      puts $report "  [[lindex $entry 0] getName] [lindex $entry 3]"
    }
    utl::info FLW 923 "chain $chain_index: $scan_in to $scan_out, [llength $order] flops in $groups_walked clock groups on $source"
    incr chain_index
  }
}
close $report

# the new buffers came after the grid's connections were made
global_connect
