# pdngen grows the M4 of each via on an SRAM supply bar to the bar's 96 nm, an
# even multiple of the M4 width that the kit's deck forbids (M4.W.3). The SRAMs
# have no layout, so at the top that pad stands alone. Those vias are swapped for
# one row of cuts with no M4 enclosure, the 24 nm pad of the rail vias.
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set flat_vias [dict create]
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  set height [expr {2 * [$params getYBottomEnclosure] + $rows * [$params getYCutSize] \
    + ($rows - 1) * [$params getYCutSpacing]}]
  if {[[$params getBottomLayer] getName] ne "M4" || $height % (2 * $m4_width) != 0} {
    continue
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure 0
  $params setYTopEnclosure 0
  set columns [$params getNumCutCols]
  set name [format "via4_5_%d_%d_1_%d" [expr {$columns * [$params getXCutSize]}] [$params getYCutSize] $columns]
  set flat [$block findVia $name]
  if {$flat eq "NULL"} {
    set flat [odb::dbVia_create $block $name]
    $flat setViaGenerateRule [$via getViaGenerateRule]
    $flat setViaParams $params
  }
  dict set flat_vias [$via getName] $flat
}

set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      if {![dict exists $flat_vias $name]} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $flat_vias $name] $x $y $shape
      incr swapped
    }
  }
}
puts "sram supply vias cut to one row: $swapped"
