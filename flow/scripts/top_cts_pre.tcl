source $::env(PROJECT_FLOW)/scripts/query.tcl

# clock wires are estimated as M5, as in the partitions
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# core_clk trunk
# The pin lies in the mouth of the centre channel. One buffer is fixed where the channel
# meets the spine, so that the builder's root at the pin drives a straight trunk up the
# channel and every branch, to the lanes, the editor and the top's registers, starts there.
set lanes [macros_of lpe_lane *]
expect_count "lane partitions" $lanes 4
set south_top 0.0
set north_bottom 1e9
foreach lane $lanes {
  set inst [$block findInst $lane]
  lassign [box_um [$inst getBBox]] - y0 - y1
  if {[$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}
lassign [box_um [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x0 - pin_x1 -
set trunk_x [expr {($pin_x0 + $pin_x1) / 2.0}]
set trunk_y [expr {($south_top + $north_bottom) / 2.0}]

set trunk [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net core_clk -location [list $trunk_x $trunk_y] \
  -buffer_name core_clk_spine -net_name core_clk_spine]
set_dont_touch $trunk
utl::info FLW 970 [format "core_clk trunk buffer %s at %.1f %.1f" [get_full_name $trunk] $trunk_x $trunk_y]

# tree cells and bounds, and the repairs' settings for this and every later step
source $::env(CTS_TOOL_TCL)
source $::env(REPAIR_TOOL_TCL)
