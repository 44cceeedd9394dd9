# TAP BALANCE
# The trees under the trunk's four taps differ in size (152 to 1,251 sinks
# in run top-12), so their insertion delays differ, and the partitions add
# their own tree behind their clock pins. The west ingress registers were
# clocked at 333.5 ps against a mean of 459.7 ps at SS, 126 ps of port
# register skew against signoff's 50 ps window. Each tap's registers and
# each partition (its clock pin's arrival plus the mean of its view's
# clock-tree path) form a group, and the early groups get delay buffers at
# their input until every group's mean lies within RMU_CLOCK_BALANCE ps of
# the latest at SS, or three rounds have passed. The tree builder ignores latency settings on pins, so
# the delay is put in by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner slow
set tolerance [expr {$::env(RMU_CLOCK_BALANCE) * 1e-12}]
set delay_cell BUFx4_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late rising arrival at a pin, in seconds
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The trunk tap above a clock net, through buffers, inverters and gates
proc trunk_tap {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^clock_trunk_buffer_(W|SW|SE|E)$} [$driver getName] -> tap]} { return $tap }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# Clock-tree latency of a partition's view at the slow corner, in seconds
proc view_latency {master} {
  foreach library $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $library] ne "${master}_slow.lib"} continue
    set text [read [set handle [open $library]]]
    close $handle
    set values {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 934 "No $side clock-tree path in $library."
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
  }
  utl::error FLW 935 "No slow view of $master among ADDITIONAL_SLOW_LIBS."
}

# Register clock pins by tap
set members [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set tap [trunk_tap [$iterm getNet]]
  if {$tap ne ""} {
    dict lappend members $tap $pin
  }
}
utl::info FLW 933 "Clock groups: [join [lmap {group pins} $members {format {%s %d} $group [llength $pins]}] {, }] clock pins."
set latency [dict create]
foreach inst [get_cells -filter "ref_name == rmu_slice || ref_name == rmu_walker" *] {
  set name [get_full_name $inst]
  dict set members $name [get_pins $name/clk]
  dict set latency $name [view_latency [get_property $inst ref_name]]
}

# The buffer whose input each group's delay goes ahead of
proc group_input {group} {
  if {[string match u_* $group]} {
    set clock [[[ord::get_db_block] findInst $group] findITerm clk]
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 936 "No driver at $group/clk."
  }
  return [[ord::get_db_block] findInst clock_trunk_buffer_$group]
}

proc group_means {members latency corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set means [dict create]
  dict for {group pins} $members {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    if {!$count} {
      utl::error FLW 937 "No clock arrival at the registers of $group."
    }
    set mean [expr {$sum / $count}]
    if {[dict exists $latency $group]} {
      set mean [expr {$mean + [dict get $latency $group]}]
    }
    dict set means $group $mean
  }
  return $means
}

proc report_means {when means} {
  utl::info FLW 938 "Clock groups $when at SS: [join [lmap {group mean} $means {format {%s %.1f} $group [expr {$mean * 1e12}]}] {, }] ps"
}

# The latest group sets the target, which stays fixed. A stage of BUFx4
# driving the next beside it adds about 24 ps at SS, so a group gets the
# nearest whole number of stages to its gap, and is measured again.
set means [group_means $members $latency $corner]
report_means "before" $means
set target [tcl::mathfunc::max {*}[dict values $means]]
set stage_delay 24e-12
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  dict for {group mean} $means {
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$target - $mean > $tolerance && $stages > 0} { lappend early $group $stages }
  }
  if {![llength $early]} break

  foreach {group stages} $early {
    set input [group_input $group]
    set box [$input getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [string map {/ _} $group]_$added
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$input getName]/A] -location [list $x $y] \
        -buffer_name clock_balance_buffer_$name -net_name clock_balance_$name
      incr added
    }
  }
  estimate_parasitics -placement
  set means [group_means $members $latency $corner]
  report_means "after round $round" $means
}
utl::info FLW 939 "Clock balance: $added delay buffers."
