set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(KEEPOUT)
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1

# placement
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1

# Routing and vias, every layer, 1 um past the keep-out's open edges, so that no
# strap or wire ends on its edge.
set clearance [expr {round(1.0 * $dbu)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [expr {$keep_x0 - $clearance}] $keep_y0 $keep_x1 [expr {$keep_y1 + $clearance}]
  }
}

# Rows that reach into the keep-out end a row halo short of it. With no row there, the
# power grid lays no rails and the tap step puts its endcaps on the new row ends.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 - $halo} {
    continue
  }
  set row_site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keep_x0 - $halo - $row_x) / [$row_site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient $direction $sites $spacing
}
