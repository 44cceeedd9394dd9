# SCAN FLOPS
# Each DFFHQNxN becomes SDFHxN of its flavour, which keeps D, CLK and QN and
# adds SE and SI. The instance is made anew under its own name, because
# swapMaster refuses a master with other pins (ODB-0045). SE and SI stay open
# until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    utl::error FLW 903 "[$inst getName] ($master) has no scan twin of the same function."
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
}

utl::info FLW 904 "Replaced [llength $flops] flops by scan flops."
