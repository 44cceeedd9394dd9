source [file dirname [info script]]/load.tcl

set level $::env(TARGETS_LEVEL)
set corner $::env(TARGETS_CORNER)

# DESIGN
targets_read_level $level $corner
if {$::env(TARGETS_SPEF) ne ""} {
  targets_read_spef $::env(TARGETS_SPEF)
}
targets_constrain $level $::env(TARGETS_MODE)
if {$::env(TARGETS_SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK TREE
# From each clock's sources through buffers, inverters, gates and muxes to
# the clock pins of registers and macros, and to output ports.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc stops_tree {inst} {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return 1
  }
  if {[get_property $inst is_clock_gate]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

set tree [dict create]
set sinks 0
set pending {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $tree [get_full_name $pin]]} continue
  dict set tree [get_full_name $pin] $pin
  if {[$pin is_load] && ![$pin is_top_level_port]} {
    set inst [$pin instance]
    if {[stops_tree $inst]} {
      incr sinks
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      lappend pending $output
    }
    continue
  }
  set net [pin_net $pin]
  if {$net eq "NULL"} continue
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load]} {
      lappend pending $other
    }
  }
  $connected finish
}

# SLEWS
set limit [sta::time_sta_ui [expr {$::env(TARGETS_LIMIT_PS) * 1e-12}]]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set report [open $::env(TARGETS_REPORT) w]
set over 0
set unmeasured 0
set worst_pin ""
set worst 0
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    incr unmeasured
    puts $report "UNMEASURED $name"
    continue
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "OVER %s %.1f" $name [expr {$slew * $to_ps}]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts $report [format "SUMMARY pins %d sinks %d over %d unmeasured %d worst %.1f %s" \
  [dict size $tree] $sinks $over $unmeasured [expr {$worst * $to_ps}] $worst_pin]
close $report
