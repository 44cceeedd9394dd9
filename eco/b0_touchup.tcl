source $::env(B0_ROOT)/eco/b0_load.tcl
b0_report routed

# DATA SLEW ON THE ROUTED LAYOUT
# The router's new pass moves slews by a few ps, so a net can end over the
# limit after the round's repair. Its driver takes the next faster threshold
# voltage of the same cell (R, then L, then SL), which has the same
# footprint and pins: neither placement nor wires change. Registers take
# the swap too: with their cells kept, six register-driven nets of the
# walker stayed at 70.1 to 70.6 ps (run b0-5). Clock gates keep their cells,
# as clock-tree cells of the freeze. Two rounds at most, each on the slews
# of the one before.
set limit [sta::time_sta_ui [expr {$::env(B0_TOUCHUP_SLEW) * 1e-12}]]
# The next faster threshold voltage of a cell, or "" for a clock gate, an
# SLVT cell, or a master that is missing or barred
proc b0_faster_master {cell} {
  set master [get_property $cell ref_name]
  if {[string match {ICG*} $master]} { return "" }
  if {![regexp {^(.*)(_R|_L|_SL)$} $master -> stem flavour] || $flavour eq "_SL"} { return "" }
  set next $stem[dict get {_R _L _L _SL} $flavour]
  if {![llength [get_lib_cells -quiet */$next]]} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $next]} { return "" }
  }
  return $next
}
set swapped {}
for {set round 1} {$round <= 2} {incr round} {
  set changed 0
  foreach net [get_nets *] {
    set loads [sta::net_load_pins $net]
    if {![llength $loads] || [sta::is_clock [lindex $loads 0]]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    # An output port counts as the net's load pin, where its slew is read
    # with the port's load: the port object itself read 62.0 ps on the
    # walker's ptw_req_line[31] where its load pin, and signoff, read
    # 70.8 ps (run b0-16).
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set next [b0_faster_master $cell]
    if {$next eq ""} continue
    puts [format "B0 touch-up, round %d: %s at %.1f ps, %s from %s to %s" $round [get_full_name $net] $worst \
      [get_full_name $cell] $master $next]
    replace_cell $cell $next
    lappend swapped [get_full_name $cell]
    incr changed
  }
  if {!$changed} break
}
puts "B0 touch-up: [llength [lsort -unique $swapped]] drivers swapped to a faster threshold voltage"

# SETUP ON THE ROUTED LAYOUT
# The round repairs setup on placement estimates of the nets that it
# changes, and the routed extraction can read worse: on run b0-13's slice
# the round read +3.4 ps at SS and its routed layout -19.2 ps, on paths
# through the round's own slew buffers. Every cell on a path under
# B0_TOUCHUP_SETUP ps at the slow corner takes the next faster threshold
# voltage, as above, so that neither placement nor wires change; clock-tree
# cells and clock gates keep theirs. A swap after which the cell's output
# reads hold under the level's B0 hold margin (B0_TOUCHUP_HOLD ps), and
# worse than before, is undone.
# Four rounds at most.
set setup_target [sta::time_sta_ui [expr {$::env(B0_TOUCHUP_SETUP) * 1e-12}]]
set hold_target [sta::time_sta_ui [expr {$::env(B0_TOUCHUP_HOLD) * 1e-12}]]
set setup_swapped {}
set undone 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set loads [sta::net_load_pins $net]
      if {![llength $loads] || [sta::is_clock [lindex $loads 0]]} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  set changed 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    set next [b0_faster_master $cell]
    if {$next eq ""} continue
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set hold_before [get_property [lindex $pins 0] slack_min]
    set master [get_property $cell ref_name]
    replace_cell $cell $next
    set hold_after [get_property [lindex $pins 0] slack_min]
    if {$hold_after < $hold_target && $hold_after < $hold_before} {
      replace_cell $cell $master
      incr undone
      continue
    }
    puts [format "B0 setup touch-up, round %d: %s from %s to %s" $round $name $master $next]
    lappend setup_swapped $name
    incr changed
  }
  puts [format "B0 setup touch-up, round %d: %d paths under %.1f ps, %d cells swapped, worst setup now %.1f ps" $round [llength $paths] $::env(B0_TOUCHUP_SETUP) $changed [b0_worst slow max]]
  if {!$changed} break
}
puts "B0 setup touch-up: [llength [lsort -unique $setup_swapped]] cells swapped to a faster threshold voltage, $undone swaps undone for hold"
b0_report touched

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
