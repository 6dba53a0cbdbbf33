# Each output is driven by a buffer of its own at its pin, so that the output's slew
# at the parent depends on the parent's wire alone and not on a wire inside. Placement
# may have replaced the buffer that it put on a port, so one is added where needed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 930 "output [$bterm getName] has no driver"
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || $loads > 0} {
    # plain names, since a bus bit inside a name is read back as a bus in the parasitics
    set name [string map {[ _ ] ""} [$bterm getName]]
    set inside [odb::dbNet_create $block "${name}_port"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    incr added
  }
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
global_connect
utl::info FLW 931 "$moved output buffers at their pins, $added of them added here"
