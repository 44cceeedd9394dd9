# SRAM PLACEMENT
# The two walk caches are stacked on the west edge, mirrored so that their
# pins face the walk logic, and flush with the north edge (one track pitch
# in, since place_macro moves a macro onto the routing tracks).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
  lappend srams [get_full_name $sram]
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  utl::error FLW 902 "Expected two walk-cache SRAMs, found [llength $srams]."
}
set sram_height 42.0
set gap 2.16
set y [expr {$core_ury - $sram_height - 0.048}]
foreach sram $srams {
  place_macro -macro_name $sram -location [list $core_llx $y] -orientation MY
  set y [expr {$y - $sram_height - $gap}]
}
