# A top with the partitions as bare outlines, for the channel and cell-count
# checks: RMU_GAP um between the slice columns and before the walker, and
# RMU_SLICES slices.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef tests/cases/targets/blocks.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip rmu_top]
$block setDefUnits 1000
set dbu 1000
set gap [expr {round($::env(RMU_GAP) * $dbu)}]
set spine [expr {40 * $dbu}]
set west [expr {60 * $dbu}]
set south [expr {2 * $dbu}]

set slice [$db findMaster rmu_slice]
set walker [$db findMaster rmu_walker]
set width [$slice getWidth]
set height [$slice getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {$west + 2 * $width + [$walker getWidth] + 2 * $gap}] \
  [expr {$south + 2 * $height + $spine + 2 * $dbu}]]

# SLICES
set places {
  0 0 MX
  1 0 MX
  0 1 R0
  1 1 R0
}
for {set index 0} {$index < $::env(RMU_SLICES)} {incr index} {
  lassign [lrange $places [expr {3 * $index}] [expr {3 * $index + 2}]] column row orient
  set inst [odb::dbInst_create $block $slice "u_slice$index"]
  $inst setOrient $orient
  $inst setLocation [expr {$west + $column * ($width + $gap)}] [expr {$south + $row * ($height + $spine)}]
  $inst setPlacementStatus FIRM
}

# WALKER
set inst [odb::dbInst_create $block $walker u_walker]
$inst setLocation [expr {$west + 2 * $width + 2 * $gap}] [expr {$south + $height + $spine}]
$inst setPlacementStatus FIRM

write_db $::env(RMU_OUT)
