# OUTLINE
# Sets DIE_AREA and CORE_AREA for floorplan.tcl from the sizes of the
# partitions: the west strip, two slice columns with their channels and the
# walker with the strip of port buffers east of it from west to east, two
# slice rows and the spine from south to north.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "No abstract of $name."
  }
  return [list [$master getWidth] [$master getHeight]]
}
lassign [master_size rmu_slice] slice_width slice_height
lassign [master_size rmu_walker] walker_width walker_height
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}

set strip [expr {round($::env(RMU_WEST_STRIP) * $dbu)}]
set channel [expr {round($::env(RMU_CHANNEL) * $dbu)}]
set spine [expr {round($::env(RMU_SPINE) * $dbu)}]
set east_strip [expr {round($::env(RMU_EAST_STRIP) * $dbu)}]
set core_width [expr {$strip + 2 * ($slice_width + $channel) + $walker_width + $east_strip}]
set core_height [expr {2 * $slice_height + $spine}]
set core_width [expr {int(ceil(double($core_width) / [$site getWidth])) * [$site getWidth] / double($dbu)}]
set core_height [expr {int(ceil(double($core_height) / [$site getHeight])) * [$site getHeight] / double($dbu)}]
set margin $::env(RMU_CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 911 [format "Slice %.2f x %.2f, walker %.2f x %.2f, core %.2f x %.2f um" \
  [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}] \
  [expr {$walker_width / double($dbu)}] [expr {$walker_height / double($dbu)}] $core_width $core_height]
