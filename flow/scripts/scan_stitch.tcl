set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_source_of
  set start $net
  while {$net ne "NULL"} {
    if {[info exists clock_source_of($net)]} {
      return [set clock_source_of($start) $clock_source_of($net)]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [set clock_source_of($start) [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [set clock_source_of($start) ""]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# flops in strips across one axis, each strip walked opposite to the last,
# starting at the strip and end nearest the chain's scan input
proc serpentine {flops axis strip start} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set lowest 1e9
  set highest -1e9
  foreach entry $flops {
    set value [lindex $entry 1 $along]
    set lowest [expr {min($lowest, $value)}]
    set highest [expr {max($highest, $value)}]
  }
  set strips {}
  foreach entry $flops {
    dict lappend strips [expr {int(([lindex $entry 1 $along] - $lowest) / $strip)}] $entry
  }
  set indexes [lsort -integer [dict keys $strips]]
  if {abs([lindex $start $along] - $highest) < abs([lindex $start $along] - $lowest)} {
    set indexes [lreverse $indexes]
  }
  set span {}
  foreach entry $flops {
    lappend span [lindex $entry 1 $across]
  }
  set middle [expr {([tcl::mathfunc::min {*}$span] + [tcl::mathfunc::max {*}$span]) / 2.0}]
  set rising [expr {[lindex $start $across] <= $middle}]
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

proc net_of_output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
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

# group the scan flops by clock domain
set domains {}
foreach inst [$::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $source [list $inst [flop_center $inst]]
}
foreach source [dict keys $domains] {
  utl::info FLW 921 "[llength [dict get $domains $source]] scan flops on clock '$source'"
}

set chains $::env(SCAN_CHAINS)
set split_axis [expr {[info exists ::env(SCAN_SPLIT_AXIS)] ? $::env(SCAN_SPLIT_AXIS) : "x"}]
set strip_width [expr {[info exists ::env(SCAN_STRIP_WIDTH)] ? $::env(SCAN_STRIP_WIDTH) : 6.0}]

set clocks {}
foreach chain $chains {
  dict lappend clocks [lindex $chain 2] $chain
}
foreach source [dict keys $domains] {
  if {![dict exists $clocks $source]} {
    utl::error FLW 922 "scan flops on clock '$source' have no chain"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
foreach source [dict keys $clocks] {
  set members [lsort -real -index [list 1 [expr {$split_axis eq "x" ? 0 : 1}]] [dict get $domains $source]]
  set domain_chains [dict get $clocks $source]
  set count [llength $domain_chains]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $domain_chains $k] scan_in scan_out
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set start [pin_center [$::block findBTerm $scan_in]]
    set order [serpentine [lrange $members $first $last] $split_axis $strip_width $start]

    # a synchronizer's first stage may not end a chain
    for {set tries 0} {$tries < [llength $order] && [regexp {\.stage1\M} [[lindex $order end 0] getName]]} {incr tries} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [port_net $scan_in]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN "scan_chain${chain_index}_$position"]
      incr position
    }

    # the tie that held the output low in the netlist gives way to a buffer on the last flop
    set out_net [port_net $scan_out]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $::block $buffer_master "scan_out_buffer$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [lindex $order end 1] bx by
    $buffer setLocation [expr {int($bx * $::dbu)}] [expr {int($by * $::dbu)}]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain_index $scan_in $scan_out clock $source length [llength $order] inversions [llength $order]"
    foreach entry $order {
      puts $report "  [[lindex $entry 0] getName]"
    }
    utl::info FLW 923 "chain $chain_index: $scan_in to $scan_out, [llength $order] flops on $source"
    incr chain_index
  }
}
close $report

# the scan output buffers came after the grid's connections were made
global_connect
