# PAGE-TABLE PINS
# Each ptw_ port sits on the east edge at the height and on the layer of the
# walker pin that it feeds, so that its net and port buffer run straight
# through the strip east of the walker. No horizontal layer of the top
# crosses the walker, and a jog there overflowed global routing.
# The pins are moved after place_pins, which fails (PPL-0107) on pins placed
# ahead of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_urx [expr {[[$block getDieArea] xMax] / double($dbu)}]

set walker {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmu_walker"} {
    set walker $inst
  }
}
if {$walker eq ""} {
  utl::error FLW 914 "No walker instance."
}

set placed 0
foreach iterm [$walker getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    if {![string match ptw_* [$bterm getName]]} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set height [expr {[$shape getDY] / double($dbu)}]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $die_urx $y] \
      -pin_size [list [expr {2 * $height}] $height] -force_to_die_boundary
    incr placed
  }
}
utl::info FLW 915 "$placed page-table ports placed beside their walker pins."

# AXI PINS DURING GLOBAL PLACEMENT
# The AXI pins go on the north edge above the strip east of the walker
# (pins_axi.tcl). Placed on the north edge during global placement, they
# drew their port buffers and a tenth of the AXI block into that strip,
# level with the walker (run top-10). So during global placement each
# stands on M6 on the east edge just below the walker, beside the AXI
# block's place in the east region, and channels.tcl puts it on the north
# edge before the first legalisation.
set axi_ports {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]] || [$bterm getName] eq "irq"} {
    lappend axi_ports [$bterm getName]
  }
}
set axi_ports [lsort -dictionary $axi_ports]
set layer [[[ord::get_db] getTech] findLayer M6]
set width [expr {[$layer getWidth] / double($dbu)}]
set pitch [expr {2 * [$layer getPitch] / double($dbu)}]
set y [expr {[[$walker getBBox] yMin] / double($dbu) - 2.0}]
foreach name $axi_ports {
  place_pin -pin_name $name -layer M6 -location [list $die_urx $y] \
    -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
utl::info FLW 922 "[llength $axi_ports] AXI ports stand on the east edge below the walker for global placement."
