source [file dirname [info script]]/load.tcl

set level $::env(TARGETS_LEVEL)
set corner $::env(TARGETS_CORNER)

# DESIGN
targets_read_level $level $corner
targets_read_spef $::env(TARGETS_SPEF)
targets_constrain $level $::env(TARGETS_MODE)

# PORT REGISTERS
# The first register after each data input and the last one before each
# output, through enabled arcs only, so that a port held by case analysis
# (scan_en in the functional mode) reaches no register. Clock gates and
# macros are not registers here.
proc register_clocks {inst} {
  if {[get_property $inst is_clock_gate] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return {}
  }
  return [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
}

# A register behind a generated clock's gate sees the master clock too, and
# counts on the generated one.
proc register_clock {pin} {
  set clocks [get_property $pin clocks]
  set generated [lsearch -all -inline -exact [lmap clock $clocks { get_property $clock is_generated }] 1]
  foreach clock $clocks {
    if {![llength $generated] || [get_property $clock is_generated]} {
      return [get_name $clock]
    }
  }
  return ""
}

# Ports without a clocked budget (rst_n, constant outputs) start or end no
# port path.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources && [llength [get_property [sta::get_port_pin $port] clock_domains]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[llength [get_property [sta::get_port_pin $port] clock_domains]]} {
    lappend outputs $port
  }
}

set sides [dict create]
foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  foreach clock_pin [register_clocks [$pin instance]] {
    dict set sides [get_full_name $clock_pin] in $clock_pin
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
  if {[$pin is_top_level_port] || $pin ni [register_clocks [$pin instance]]} continue
  dict set sides [get_full_name $pin] out $pin
}

# ARRIVALS
# The arrival of the clock's rising edge at a register's clock pin is taken
# halfway between its early and late arrival, both derated as the SDC sets.
# The mean is over every register on the clock, as the port budgets count
# from it.
proc register_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [list $early $late]
}

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set report [open $::env(TARGETS_REPORT) w]
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  puts $report [format "CLOCK %s %.1f %.1f" [get_name $clock] [expr {[sta::time_sta_ui [$clock period]] * $to_ps}] \
    [expr {[sta::time_sta_ui [lindex $waveform 0]] * $to_ps}]]
}

set unmeasured 0
dict for {name found} $sides {
  set pin [lindex [dict values $found] 0]
  set clock [register_clock $pin]
  set arrival [register_arrival $pin]
  if {$clock eq "" || $arrival eq ""} {
    incr unmeasured
    puts $report "UNMEASURED $name"
    continue
  }
  lassign $arrival early late
  puts $report [format "REGISTER %s %s %.2f %.2f %s" $name $clock [expr {$early * $to_ps}] [expr {$late * $to_ps}] \
    [join [dict keys $found] ,]]
}

set sum [dict create]
set count [dict create]
foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1"] {
  if {$pin ni [register_clocks [$pin instance]]} continue
  set clock [register_clock $pin]
  set arrival [register_arrival $pin]
  if {$clock eq "" || $arrival eq ""} continue
  lassign $arrival early late
  set middle [expr {($early + $late) / 2 * $to_ps}]
  dict incr count $clock
  dict set sum $clock [expr {[dict exists $sum $clock] ? [dict get $sum $clock] + $middle : $middle}]
}
dict for {clock number} $count {
  puts $report [format "ALL %s %d %.3f" $clock $number [expr {[dict get $sum $clock] / $number}]]
}
puts $report "SUMMARY inputs [llength $inputs] outputs [llength $outputs] registers [dict size $sides] unmeasured $unmeasured"
close $report
