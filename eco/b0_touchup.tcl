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
set faster {_R _L _L _SL}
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
    foreach port [get_ports -quiet -of_objects $net] {
      set slew [get_property $port slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match {ICG*} $master]} continue
    if {![regexp {^(.*)(_R|_L|_SL)$} $master -> stem flavour] || $flavour eq "_SL"} continue
    set next $stem[dict get $faster $flavour]
    if {![llength [get_lib_cells -quiet */$next]]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $next]} { set barred 1 }
    }
    if {$barred} continue
    puts [format "B0 touch-up, round %d: %s at %.1f ps, %s from %s to %s" $round [get_full_name $net] $worst \
      [get_full_name $cell] $master $next]
    replace_cell $cell $next
    lappend swapped [get_full_name $cell]
    incr changed
  }
  if {!$changed} break
}
puts "B0 touch-up: [llength [lsort -unique $swapped]] drivers swapped to a faster threshold voltage"
b0_report touched

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
