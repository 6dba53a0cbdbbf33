source $::env(PROJECT_FLOW)/scripts/query.tcl

set block [ord::get_db_block]

# skid-buffer flops that a port feeds, straight or through the bank's input mux
proc port_flops {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string match {u_*_skid*_data*} [$inst getName]]} {
            lappend found $inst
          }
        } elseif {[$master findMTerm CLK] eq "NULL" && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# The west band holds the descriptor and stream skid buffers. Their data flops are set
# beside their own pins and fixed there, since timing-driven placement otherwise pulls
# the stream banks halfway to the editor and leaves the 475 ps input paths long.
set band_x1 [[[$block findInst [lindex [macros_of lpe_lane *] 0]] getBBox] xMin]

# free stretches of each band row, by row bottom; taps and endcaps are already there
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $band_x1} {
    continue
  }
  dict set rows [$box yMin] [list [$box xMin] [expr {min([$box xMax], $band_x1)}] [$row getOrient] {}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box xMin] < $band_x1 && [dict exists $rows [$box yMin]]} {
    set row [dict get $rows [$box yMin]]
    lset row 3 end+1 [list [$box xMin] [$box xMax]]
    dict set rows [$box yMin] $row
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottoms [lsort -integer [dict keys $rows]]

# the nearest row with room, filled from the band's east end so that the port buffers
# and input muxes keep the stretch beside the pins
proc place_in_band {inst target_y} {
  upvar rows rows row_bottoms row_bottoms row_height row_height site_width site_width
  set width [[$inst getMaster] getWidth]
  set nearest [expr {round(double($target_y - [lindex $row_bottoms 0]) / $row_height)}]
  for {set d 0} {$d < 40} {incr d} {
    foreach index [lsort -unique [list [expr {$nearest + $d}] [expr {$nearest - $d}]]] {
      if {$index < 0 || $index >= [llength $row_bottoms]} {
        continue
      }
      set y [lindex $row_bottoms $index]
      lassign [dict get $rows $y] low high orient used
      for {set x [expr {$high - $width}]} {$x >= $low} {incr x -$site_width} {
        set clear 1
        foreach span $used {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          lappend used [list $x [expr {$x + $width}]]
          dict set rows $y [list $low $high $orient $used]
          return
        }
      }
    }
  }
  utl::error FLW 941 "no room in the west band for [$inst getName]"
}

set count 0
set ports [ports_matching {^(desc|pb)[0-3]_(data|sop|eop|empty|tag)}]
foreach port $ports {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set flops [port_flops $port]
  if {[llength $flops] != 2} {
    utl::error FLW 940 "port $port feeds [llength $flops] skid-buffer data flops, expected 2"
  }
  foreach inst $flops {
    place_in_band $inst [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
}
utl::info FLW 942 "$count west band data flops fixed beside [llength $ports] pins"
