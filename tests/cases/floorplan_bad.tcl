# A placed slice with four floorplan faults, for make check-floorplan-fails:
# a west SRAM turned back to R0, a port moved to the north edge, a scan chain
# cut open, and a cell pushed into an SRAM's keep-out.
read_db build/flow/rmu_slice/results/asap7/rmu_slice/base/3_place.odb
set block [ord::get_db_block]

set sram [$block findInst u_tag0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

set die [$block getDieArea]
set port [$block findBTerm lk_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set box [[$block findInst u_data1.u_macro] getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$box xMin] - 1000}] [expr {[$box yMin] + 10000}]
    break
  }
}

write_db build/flow/floorplan_bad.odb
