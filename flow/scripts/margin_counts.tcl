# ECO MARGIN COUNTS
# Endpoints within 5 ps of a hold miss (slack under 5 ps, misses included),
# and data nets whose worst load slew lies between 70 and 90 ps, the room
# that the B0 hold and transition ECO has to work in. Both read the corners
# loaded in the session.
proc margin_near_hold {} {
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 5.0} { incr count }
  }
  return $count
}

proc margin_slow_nets {} {
  set count 0
  foreach net [get_nets *] {
    set loads [sta::net_load_pins $net]
    if {![llength $loads] || [sta::is_clock [lindex $loads 0]]} continue
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst >= 70.0 && $worst <= 90.0} { incr count }
  }
  return $count
}
