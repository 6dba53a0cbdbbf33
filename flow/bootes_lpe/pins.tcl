set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# alternate M4 and M6 along one stretch, in the order given, so that each layer
# carries every second pin
proc place_alternating {names edge begin end} {
  set count [llength $names]
  set step [expr {($end - $begin) / ($count - 1.0)}]
  set even {}
  set odd {}
  foreach {first second} $names {
    lappend even $first
    if {$second ne ""} {
      lappend odd $second
    }
  }
  place_edge_pins $even $edge M4 $begin [expr {$begin + 2 * $step * ([llength $even] - 1)}]
  place_edge_pins $odd $edge M6 [expr {$begin + $step}] [expr {$begin + $step + 2 * $step * ([llength $odd] - 1)}]
}

# west edge: descriptors and streams, port 0 northmost, each port beside its lane's row
lassign [instance_box [lindex $lanes 0]] - north_bottom - north_top
lassign [instance_box [lindex $lanes 2]] - south_bottom - south_top
set bands [list \
  0 [expr {$north_top - 1.0}] [expr {($north_bottom + $north_top) / 2.0 + 0.5}] \
  1 [expr {($north_bottom + $north_top) / 2.0 - 0.5}] [expr {$north_bottom + 1.0}] \
  2 [expr {$south_top - 1.0}] [expr {($south_bottom + $south_top) / 2.0 + 0.5}] \
  3 [expr {($south_bottom + $south_top) / 2.0 - 0.5}] [expr {$south_bottom + 1.0}]]
foreach {port top bottom} $bands {
  set names [concat [ports_matching "^desc${port}_(valid|ready)\$"] [ports_matching "^desc${port}_data"] \
    [ports_matching "^pb${port}_(valid|ready)\$"] [ports_matching "^pb${port}_data"] \
    [ports_matching "^pb${port}_(sop|eop)\$"] [ports_matching "^pb${port}_empty"] [ports_matching "^pb${port}_tag"]]
  place_alternating $names west $top $bottom
}

# east edge: each MAC pin level with the editor pin that drives or reads it
set east 0
foreach iterm [[$block findInst $editor] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match mac* $name]} {
    continue
  }
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $die_x1 $y] -force_to_die_boundary
  incr east
}
if {$east != [llength [ports_matching {^mac}]]} {
  utl::error FLW 935 "$east editor MAC pins for [llength [ports_matching {^mac}]] MAC ports"
}

# south edge, centre channel: core clock in the middle, scan and core reset beside it
lassign [instance_box [lindex $lanes 2]] - - lane2_east -
lassign [instance_box [lindex $lanes 3]] lane3_west - lane3_east -
set middle [expr {($lane2_east + $lane3_west) / 2.0}]
set west_of_clock [concat [ports_matching {^scan_en$}] [ports_matching {^core_rst_n$}] \
  [ports_matching {^scan_in\[([0-7]|1[01])\]$}]]
set east_of_clock [ports_matching {^scan_out\[([0-7]|1[01])\]$}]
place_edge_pins [ports_matching {^core_clk$}] south M5 $middle $middle
place_edge_pins $west_of_clock south M5 [expr {$lane2_east + 0.5}] [expr {$middle - 0.5}]
place_edge_pins $east_of_clock south M5 [expr {$middle + 0.5}] [expr {$lane3_west - 0.5}]

# south edge, editor channel: the editor's two chains, whose ends lie on its west edge
lassign [instance_box $editor] editor_west - - -
set editor_scan [concat [ports_matching {^scan_in\[(8|9)\]$}] [ports_matching {^scan_out\[(8|9)\]$}]]
place_edge_pins $editor_scan south M5 [expr {$lane3_east + 1.0}] [expr {$editor_west - 1.0}]

# south edge, under the editor: the register ring and its clock and reset
set ring [concat [ports_matching {^ring_clk$}] [ports_matching {^ring_rst_n$}] \
  [ports_matching {^ring_in_(valid|start)$}] [ports_matching {^ring_in_data}] \
  [ports_matching {^ring_out_(valid|start)$}] [ports_matching {^ring_out_data}]]
set keepout_x0 [lindex $::env(KEEPOUT) 0]
place_edge_pins $ring south M5 [expr {$editor_west + 1.0}] [expr {$keepout_x0 - 1.0}]

# no pin on the keep-out's edges
lassign $::env(KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x >= $keep_x0 && $x <= $keep_x1 && $y >= $keep_y0 && $y <= $keep_y1} {
        utl::error FLW 934 "pin [$bterm getName] lies on the keep-out"
      }
    }
  }
}
