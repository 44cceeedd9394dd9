# PARTITION AND REGISTER FILE PLACEMENT
# Slices 0 and 1 take the west column, 2 and 3 the east one, the even ones
# in the north row. The south row is mirrored about x, so that every slice
# has its port edge on the spine. The walker sits in the north-east corner
# with its page-table pins on the east edge, a strip of rows from it. The two
# register files of the replay buffer face each other across the replay
# logic in the east region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc instances_of {master} {
  set names {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    lappend names [get_full_name $inst]
  }
  return [lsort -dictionary $names]
}
proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [size_of rmu_slice] slice_width slice_height
set slices [instances_of rmu_slice]
if {[llength $slices] != 4} {
  utl::error FLW 912 "Expected four slices, found [llength $slices]."
}
# place_macro moves a block onto the routing tracks, so blocks against the
# north and east edges are placed a little in from them.
set inset 0.1
set west_column [expr {$core_llx + $::env(RMU_WEST_STRIP)}]
set east_column [expr {$west_column + $slice_width + $::env(RMU_CHANNEL)}]
foreach slice $slices x [list $west_column $west_column $east_column $east_column] row {north south north south} {
  if {$row eq "north"} {
    place_macro -macro_name $slice -location [list $x [expr {$core_ury - $slice_height - $inset}]] -orientation R0
  } else {
    place_macro -macro_name $slice -location [list $x $core_lly] -orientation MX
  }
}

lassign [size_of rmu_walker] walker_width walker_height
place_macro -macro_name [instances_of rmu_walker] \
  -location [list [expr {$core_urx - $walker_width - $::env(RMU_EAST_STRIP)}] [expr {$core_ury - $walker_height - $inset}]] -orientation R0

# Plain channels
# The 12 um channels beside each slice column stay free of cells, except
# where the spine crosses them and at their south mouths. The global placer ignores these blockages, so
# the cells that it leaves there are moved out before legalisation
# (channels.tcl). They are soft, since hard ones left the rows' end cells
# outside any row (DPL-0004, trial of run top-5).
# The channels' mouths on the south edge, RMU_PORT_POCKET deep, stay open
# for the clock port's buffer (channels.tcl keeps no other cell there): with the whole
# channel blocked, the clock port's buffer went to the channel's north end
# and the port drove 100 um of channel on its own, 72.7 ps of slew at SS
# against the clock's 60 ps (run top-14).
set south_top [expr {$core_lly + $slice_height}]
set north_bottom [expr {$core_ury - $slice_height - $inset}]
set pocket_top [expr {$core_lly + $::env(RMU_PORT_POCKET)}]
foreach x [list [expr {$west_column + $slice_width}] [expr {$east_column + $slice_width}]] {
  foreach {y0 y1} [list $pocket_top $south_top $north_bottom $core_ury] {
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($x + $::env(RMU_CHANNEL)) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# Register files
lassign [size_of fakeregfile_64x64] file_width file_height
set files [instances_of fakeregfile_64x64]
if {[llength $files] != 2} {
  utl::error FLW 913 "Expected two register files, found [llength $files]."
}
set east_region [expr {$east_column + $slice_width + $::env(RMU_CHANNEL)}]
set y [expr {$core_lly + 12.0}]
place_macro -macro_name [lindex $files 0] -location [list [expr {$east_region + 16.0}] $y] -orientation MY
place_macro -macro_name [lindex $files 1] -location [list [expr {$east_region + 16.0 + $file_width + 24.0}] $y] -orientation R0
