# No wire may run in the margin between the banks and the die's north edge, or
# west of the tall banks. No repeater fits there, and a 38 um net in it reached
# 294 ps of slew against the lane's 227 ps. The blockage comes after the grid, and
# starts one track clear of the edge rail, which lies half in the margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set tall_y $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set tall_y [expr {min($tall_y, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set clearance 0.036
set margins [list \
  [list $die_x0 [expr {$core_y1 + $clearance}] $core_x1 $die_y1] \
  [list $die_x0 $tall_y [expr {$core_x0 - $clearance}] $die_y1]]
foreach layer {M1 M2 M3 M4 M5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach margin $margins {
    lassign [lmap value $margin {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
  }
}
