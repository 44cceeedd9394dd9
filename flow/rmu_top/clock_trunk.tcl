# CLOCK TRUNK OF THE TOP
# The tree builder's H-tree over the whole die puts its branch points over
# the partitions; moved out to their edges, they leave long detours that
# repair then fills with wire buffers, and the core registers' clock spread
# from 300 to 794 ps (trial top-6). The trunk is therefore laid by hand on
# the floorplan's free space: from the clock port up the middle channel to
# the spine, along the spine to four taps, one for each region of
# registers (west strip, the spine west and east of the middle channel, the
# east region), two stages from the spine's centre each:
#
#   port - A (spine, middle channel) - BW - tap W, tap SW
#                                    - BE - tap SE, tap E
#
# Every register, clock gate and register file goes to the nearest tap, and
# each partition's clock pin to the nearest of A, BW and BE, since the
# partitions bring about one trunk stage less of tree of their own. The tree
# builder then builds a tree under each tap and each clock gate only
# (-clk_nets), and leaves the trunk as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# FLOORPLAN POINTS
set slices {}
set walker ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rmu_slice { lappend slices [box_um [$inst getBBox]] }
    rmu_walker { set walker [box_um [$inst getBBox]] }
  }
}
if {[llength $slices] != 4 || $walker eq ""} {
  utl::error FLW 930 "The clock trunk expects four slices and the walker."
}
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set xs [lsort -real [lmap box $slices {lindex $box 0}]]
set west_x0 [lindex $xs 0]
set east_x0 [lindex $xs end]
set slice_width [expr {[lindex [lindex $slices 0] 2] - [lindex [lindex $slices 0] 0]}]
set west_x1 [expr {$west_x0 + $slice_width}]
set east_x1 [expr {$east_x0 + $slice_width}]
set south_top [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 3}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 1}]]
set spine_y [expr {($south_top + $north_bottom) / 2.0}]

set points [dict create \
  A  [list [expr {($west_x1 + $east_x0) / 2.0}] $spine_y] \
  W  [list [expr {($core_x0 + $west_x0) / 2.0}] $spine_y] \
  SW [list [expr {($west_x0 + $west_x1) / 2.0}] $spine_y] \
  SE [list [expr {($east_x0 + $east_x1) / 2.0}] $spine_y] \
  E  [list [expr {($east_x1 + $core_x1) / 2.0}] [expr {($core_y0 + [lindex $walker 1]) / 2.0}]]]
dict set points BW [list [expr {([lindex [dict get $points W] 0] + [lindex [dict get $points SW] 0]) / 2.0}] $spine_y]
dict set points BE [list [expr {([lindex [dict get $points SE] 0] + [lindex [dict get $points E] 0]) / 2.0}] $spine_y]

# TRUNK BUFFERS AND NETS
set root [[$block findBTerm clk] getNet]
set nets [dict create]
foreach name {A BW BE W SW SE E} {
  set net [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  dict set nets $name $net
  set inst [odb::dbInst_create $block $buffer clock_trunk_buffer_$name]
  lassign [dict get $points $name] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  dict set buffers $name $inst
}
[[dict get $buffers A] findITerm A] connect $root
foreach {name from} {BW A BE A W BW SW BW SE BE E BE} {
  [[dict get $buffers $name] findITerm A] connect [dict get $nets $from]
}

# SINKS
proc nearest {x y names points} {
  set best ""
  foreach name $names {
    lassign [dict get $points $name] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [lindex $best 0]
}
set counts [dict create A 0 BW 0 BE 0 W 0 SW 0 SE 0 E 0]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_buffer_* [$inst getName]]} continue
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {[[$inst getMaster] getName] in {rmu_slice rmu_walker}} {
    set tap [nearest $x $y {A BW BE} $points]
  } else {
    set tap [nearest $x $y {W SW SE E} $points]
  }
  $iterm disconnect
  $iterm connect [dict get $nets $tap]
  dict incr counts $tap
}
utl::info FLW 931 "Clock trunk: [join [lmap {name count} $counts {format {%s %d} $name $count}] {, }] sinks."

# TREES UNDER THE TAPS AND THE CLOCK GATES
set clock_nets [lmap name {W SW SE E} {format clock_trunk_%s $name}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
