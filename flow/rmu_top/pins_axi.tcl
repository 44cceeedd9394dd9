# AXI PINS
# s_axi_ and irq sit on the north edge above the strip east of the walker,
# on M5, and their nets run down that strip to the AXI block in the east
# region below the walker. The global router treats M7 over a partition as
# blocked, although the partitions' abstracts obstruct M1 to M6 only: in a
# probe on the tree step's database of run top-11 with only the AXI nets
# left, every M7 gcell over the walker read as full, and with the walker
# taken out M7 there was free. So pins on M7 over the walker (runs top-10
# and top-11) could only leave along the north edge, and all of both runs'
# global-routing overflow was theirs. Tracks under the M5 supply straps are
# skipped.
# Sourced by channels.tcl before the first legalisation: during global
# placement the pins stand in for themselves on the east edge below the
# walker (pins_walker.tcl), so that the placer puts their cells there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set walker {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmu_walker"} {
    set walker $inst
  }
}
if {$walker eq ""} {
  utl::error FLW 921 "No walker instance."
}
set layer [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
set x_low [expr {[[$walker getBBox] xMax] + 2 * $dbu}]
set x_high [expr {[$die xMax] - 1 * $dbu}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$wire xMin] - [$layer getPitch]}] [expr {[$wire xMax] + [$layer getPitch]}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < $x_low || $x > $x_high} continue
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

set axi_ports {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]] || [$bterm getName] eq "irq"} {
    lappend axi_ports [$bterm getName]
  }
}
set axi_ports [lsort -dictionary $axi_ports]
set step [expr {[llength $tracks] / [llength $axi_ports]}]
if {$step < 2} {
  utl::error FLW 918 "[llength $tracks] free M5 tracks above the east strip for [llength $axi_ports] AXI ports."
}
set width [expr {[$layer getWidth] / double($dbu)}]
set length [expr {4 * $width}]
foreach name $axi_ports index [lsearch -all $axi_ports *] {
  set x [expr {[lindex $tracks [expr {$index * $step + $step / 2}]] / double($dbu)}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {[$die yMax] / double($dbu) - $length / 2}]] \
    -pin_size [list $width $length]
}
utl::info FLW 919 "[llength $axi_ports] AXI ports placed on M5 above the strip east of the walker."
