# PINS
# req_ on the west edge; ptw_ on the east edge beside the walker, xlt_ and
# cpl_ below it beside the east region; s_axi_ and irq on the north edge
# above the east region; clock, reset and test controls on the south edge in
# the channel between the slice columns, the one gap there that leads to the
# spine, except the AXI phase enable, below the east region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set slice [[ord::get_db] findMaster rmu_slice]
set walker [[ord::get_db] findMaster rmu_walker]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set walker_width [expr {[$walker getWidth] / double($dbu)}]
set walker_height [expr {[$walker getHeight] / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set walker_south [expr {$core_ury - $walker_height}]
set east_region [expr {$core_urx - $walker_width - $::env(RMU_EAST_STRIP)}]
set channel_west [expr {$core_llx + $::env(RMU_WEST_STRIP) + $slice_width}]
set channel_east [expr {$channel_west + $::env(RMU_CHANNEL)}]

set_io_pin_constraint -pin_names [ports req_*] -region left:*
set_io_pin_constraint -pin_names [ports ptw_*] -region [format "right:%.2f-%.2f" $walker_south $core_ury]
set_io_pin_constraint -pin_names [ports {xlt_* cpl_*}] -region [format "right:%.2f-%.2f" $core_lly [expr {$walker_south - 2.0}]]
set_io_pin_constraint -pin_names [ports {s_axi_* irq}] -region [format "top:%.2f-%.2f" [expr {$east_region + 4.0}] $core_urx]
set_io_pin_constraint -pin_names [ports {clk rst_n scan_en test_mode}] \
  -region [format "bottom:%.2f-%.2f" $channel_west $channel_east]
# The AXI phase enable feeds the AXI block and its clock gate in the east
# region. From the middle channel its path missed setup by 177 ps at SS,
# 284 ps of it in one wire (trial of run top-11).
set_io_pin_constraint -pin_names [ports axi_clk_en] \
  -region [format "bottom:%.2f-%.2f" [expr {$east_region + 4.0}] [expr {$core_urx - 4.0}]]

# Scan ports
# Each chain's pair sits on the free stretch of the south edge that is
# nearest, by route, to the partition pins or flops of the chain. The slices'
# scan pins stand at the west end of each slice's spine-side edge, so the
# west slices' chains (0 to 7) are at the east end of the west strip, whose
# rows lead straight up to the spine, and the east slices' chains (8 to 15)
# in the middle channel beside them. From the middle and east channels
# (run top-15) the west slices' and east slices' scan inputs ran up the
# blocked channel and 120 to 160 um along the spine, about 280 um, and
# missed setup at SS by up to 134 ps (u_slice0/scan_in[0]); from the strip
# the way is about 150 um with no channel. The walker's chains (16 to 19)
# are below the east region. The stitcher splits the top's own flops by x
# into chains 20 to 31 from west to east, so those follow their twelfth of
# the width.
proc scan_ports {bits} {
  set names {}
  foreach bit $bits {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
set west_strip_east [expr {$core_llx + $::env(RMU_WEST_STRIP)}]
set east_channel_west [expr {$east_region - $::env(RMU_CHANNEL)}]
set_io_pin_constraint -pin_names [scan_ports {20 21}] \
  -region [format "bottom:%.2f-%.2f" $core_llx [expr {$west_strip_east - 30.0}]]
set_io_pin_constraint -pin_names [scan_ports {0 1 2 3 4 5 6 7}] \
  -region [format "bottom:%.2f-%.2f" [expr {$west_strip_east - 28.0}] [expr {$west_strip_east - 2.0}]]
set_io_pin_constraint -pin_names [scan_ports {8 9 10 11 12 13 14 15 22 23 24 25}] \
  -region [format "bottom:%.2f-%.2f" $channel_west $channel_east]
set_io_pin_constraint -pin_names [scan_ports {26 27 28}] \
  -region [format "bottom:%.2f-%.2f" $east_channel_west $east_region]
set_io_pin_constraint -pin_names [scan_ports {16 17 18 19 29 30 31}] \
  -region [format "bottom:%.2f-%.2f" $east_region $core_urx]
