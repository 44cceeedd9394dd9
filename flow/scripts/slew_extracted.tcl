# DATA SLEW BY THE EXTRACTION
# repair_design judges a net on the extraction but buffers it against
# estimated wires, which on a routed level read far under the extraction
# (the walker's port net ptw_req_line[11]: 63 ps estimated, 109 ps
# extracted, run walker-13), so it leaves such nets as they were. Each data
# net still over the target on the extraction gets one buffer half-way
# between its driver and its loads, which halves the wire that each stage
# drives. On walker-13's final layout at an 81 ps target it picked 15 nets,
# ptw_req_line[11] (109.3 ps) and the input net into input335 (93.6 ps)
# among them, and legalisation moved no cell more than 2.2 um.
# The caller reads the extraction first and legalises after.
proc eco_slew_by_extraction {target_ps buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [sta::time_sta_ui [expr {$target_ps * 1e-12}]]
  set over {}
  foreach net [get_nets *] {
    set dbnet [$block findNet [get_full_name $net]]
    if {$dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} continue
    set loads [sta::net_load_pins $net]
    if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} continue
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst > $target} { lappend over [list [get_full_name $net] $worst] }
  }
  # Buffers go in once every net has been read: insert_buffer changes the
  # netlist under the loop.
  set count 0
  foreach item $over {
    lassign $item name worst
    set dbnet [$block findNet $name]
    # Driver and load places: instance pins and ports
    set driver {}
    set sinks {}
    foreach iterm [$dbnet getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { set box [[$iterm getInst] getBBox]; set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
      if {[$iterm isOutputSignal]} { set driver [list $x $y] } else { lappend sinks [list $x $y] }
    }
    foreach bterm [$dbnet getBTerms] {
      set box [$bterm getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} { set driver $place } else { lappend sinks $place }
    }
    if {![llength $driver] || ![llength $sinks]} continue
    set sx 0; set sy 0
    foreach sink $sinks { set sx [expr {$sx + [lindex $sink 0]}]; set sy [expr {$sy + [lindex $sink 1]}] }
    set x [expr {(([lindex $driver 0] + $sx / double([llength $sinks])) / 2.0) / $dbu}]
    set y [expr {(([lindex $driver 1] + $sy / double([llength $sinks])) / 2.0) / $dbu}]
    incr count
    puts [format "ECO slew: %s at %.1f ps gets eco_slew_buffer_%d at (%.1f, %.1f)" $name $worst $count $x $y]
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -location [list $x $y] \
      -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
  }
  return $count
}
