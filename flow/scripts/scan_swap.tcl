set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 910 "scan_en has no net to drive the scan enables"
}
set scan_enable_net [$scan_enable getNet]

# the twin of DFFHQNxN is SDFHxN of the same threshold; both have QN only,
# so the swap keeps every functional connection as it was
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin loaded for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# no flop may stay outside the chains
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 912 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 913 "swapped $swapped flops to scan flops"
