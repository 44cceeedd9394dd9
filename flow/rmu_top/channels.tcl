# CELLS OUT OF THE CHANNELS AND PARTITIONS
# The global placer ignores the channel blockages, and repair puts buffers of
# long nets over the partitions; the port buffers of the AXI pins over the
# walker land on it too. Legalisation finds rows only within 27 um, so each
# such cell is first moved, in the direction that is shortest, past every
# blockage and partition in its way, and legalisation then finds its row.
# A cell over a partition leaves it to the north or south only. Moved east
# or west, the port buffers of the AXI pins over the walker went to the
# strip east of it (run top-10).
# The AXI pins stand on the east edge during global placement; before the
# first legalisation they go to their places on the north edge
# (pins_axi.tcl).
set block [ord::get_db_block]
set irq [lindex [[$block findBTerm irq] getBPins] 0]
if {[[[lindex [$irq getBoxes] 0] getTechLayer] getName] eq "M6"} {
  source $::env(RMU_FLOW_DIR)/rmu_top/pins_axi.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {2 * $dbu}]

set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] channel]
}
# The channels' south mouths below their blockages (RMU_PORT_POCKET,
# macros.tcl) take the clock port's buffer only; every other cell is moved
# out as from the channel. With every buffer let stay there (run top-15), the
# data ports' buffers drove the blocked channel on their own and the scan
# inputs behind them missed setup; the ports themselves, timed with their
# driving cell, drive the channel better, as in run top-14.
set clock_port_net [[$block findBTerm clk] getNet]
if {[info exists ::env(RMU_PORT_POCKET)]} {
  set pocket [expr {round($::env(RMU_PORT_POCKET) * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] <= $pocket} {
      lappend obstacles [list [$box xMin] [$core yMin] [$box xMax] [$box yMin] pocket]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] partition]
  }
}
proc obstacle_at {x y} {
  foreach box $::rmu_obstacles {
    lassign $box x0 y0 x1 y1 kind
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}
set ::rmu_obstacles $obstacles

# Steps out of the obstacles from (x, y) along (dx, dy), one of them zero
proc way_out {x y dx dy width height core} {
  while {[set box [obstacle_at $x $y]] ne ""} {
    lassign $box x0 y0 x1 y1 kind
    if {$dx < 0} { set x [expr {$x0 - $width}] }
    if {$dx > 0} { set x [expr {$x1 + $width}] }
    if {$dy < 0} { set y [expr {$y0 - $height}] }
    if {$dy > 0} { set y [expr {$y1 + $height}] }
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      return ""
    }
  }
  return [list $x $y]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set obstacle [obstacle_at $x $y]
  if {$obstacle eq ""} continue
  if {[lindex $obstacle 4] eq "pocket" && [regexp {^BUF} [$master getName]] && [$inst findITerm A] ne "NULL"
      && [[$inst findITerm A] getNet] eq $clock_port_net} continue
  if {[lindex $obstacle 4] eq "partition"} {
    set ways {{0 -1 0 1} {-1 0 1 0}}
  } else {
    set ways {{-1 0 1 0 0 -1 0 1}}
  }
  set best {}
  foreach directions $ways {
    foreach {dx dy} $directions {
      set point [way_out $x $y $dx $dy [$cell getDX] [$cell getDY] $core]
      if {$point eq ""} continue
      lassign $point cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 916 "No free core area in line with [$inst getName]."
  }
  $inst setLocation [expr {[lindex $best 1] - [$cell getDX] / 2}] [expr {[lindex $best 2] - [$cell getDY] / 2}]
  incr moved
}
utl::info FLW 917 "$moved cells moved out of the channels and partitions."
