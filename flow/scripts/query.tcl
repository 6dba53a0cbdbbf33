proc macros_of {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc expect_count {what names count} {
  if {[llength $names] != $count} {
    utl::error FLW 900 "found [llength $names] $what, expected $count: $names"
  }
}

# port names matching a regular expression, bus bits in index order
proc ports_matching {regex} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $regex $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# pins in the order given, evenly over one stretch of an edge (um from the edge's low end)
proc place_edge_pins {names edge layer begin end} {
  if {[llength $names] == 0} {
    utl::error FLW 901 "no ports for the $edge edge on $layer"
  }
  lassign [ord::get_die_area] x0 y0 x1 y1
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $begin) / ($count - 1.0) : 0.0}]
  set i 0
  foreach name $names {
    set along [expr {$begin + $i * $step}]
    switch $edge {
      west  { set location [list $x0 [expr {$y0 + $along}]] }
      east  { set location [list $x1 [expr {$y0 + $along}]] }
      south { set location [list [expr {$x0 + $along}] $y0] }
      north { set location [list [expr {$x0 + $along}] $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
