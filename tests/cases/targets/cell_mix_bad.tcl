# A placed level with too much of one cell kind, for make check-cell-mix-fails.
# RMU_FAULT slvt moves two in five logic cells to SLVT where the master has
# an SLVT twin. RMU_FAULT hold adds hold buffers, hold<N> as the resizer names
# them, of an eighth of the cell area.
read_db $::env(RMU_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells {}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {$::env(RMU_FAULT) eq "slvt"} {
  set moved 0
  foreach inst $cells {
    if {$moved >= 0.4 * [llength $cells]} break
    if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr moved
    }
  }
  puts "moved $moved cells to SLVT"
} else {
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set each [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set count [expr {int(ceil($area / 8 / $each))}]
  set core [$block getCoreArea]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "added $count hold buffers"
}

write_db $::env(RMU_OUT)
