# SRAM PLACEMENT
# West to east: data 0, tag 0, the logic column, tag 1, data 1. Ways 0-1 are
# mirrored so that the pins of all four face the column, and the tag SRAMs,
# whose read feeds the way compare, sit next to it. A channel between each
# pair takes the outer SRAM's pins and their hold buffers. All four are flush
# with the north edge, leaving rows at the port edge below them. place_macro
# moves a macro onto the routing tracks, so each is placed one track pitch
# in from the core's edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set channel 8.0

proc find_sram {pattern} {
  set found [get_cells -filter "ref_name == fakeram_256x128" $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one SRAM matching $pattern, found [llength $found]."
  }
  return [get_full_name $found]
}

set sram_width 16.72
set sram_height 84.0
set track 0.048
set y [expr {$core_ury - $sram_height - $track}]

place_macro -macro_name [find_sram *u_data0*] -location [list $core_llx $y] -orientation MY
place_macro -macro_name [find_sram *u_tag0*] -location [list [expr {$core_llx + $sram_width + $channel}] $y] -orientation MY
place_macro -macro_name [find_sram *u_tag1*] -location [list [expr {$core_urx - 2 * $sram_width - $channel - $track}] $y] -orientation R0
place_macro -macro_name [find_sram *u_data1*] -location [list [expr {$core_urx - $sram_width - $track}] $y] -orientation R0
