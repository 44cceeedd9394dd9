# CORE SIZE
# Sets DIE_AREA and CORE_AREA for floorplan.tcl. The height is fixed by
# RMU_CORE_HEIGHT. The width is RMU_CORE_WIDTH where a level sets it (derived
# from a routed layout); otherwise the core takes the synthesised standard
# cells times RMU_CELL_GROWTH, plus the macros, at RMU_UTILIZATION.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_height [expr {round($::env(RMU_CORE_HEIGHT) / $row_height) * $row_height}]
if {[info exists ::env(RMU_CORE_WIDTH)] && $::env(RMU_CORE_WIDTH) ne ""} {
  set core_width [expr {round($::env(RMU_CORE_WIDTH) / $site_width) * $site_width}]
} else {
  set core_area [expr {($cell_area * $::env(RMU_CELL_GROWTH) + $macro_area) / ($::env(RMU_UTILIZATION) / 100.0)}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set margin $::env(RMU_CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 900 [format "Standard cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, synthesised area at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
