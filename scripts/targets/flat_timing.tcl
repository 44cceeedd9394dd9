source [file dirname [info script]]/load.tcl

set top $::env(TARGETS_TOP)
set corner $::env(TARGETS_CORNER)

# DESIGN
targets_read_libs [targets_kit_libs $corner]
foreach {level netlist} $::env(TARGETS_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# One SPEF of the whole hierarchy, in which every net that crosses a
# partition's edge is a single net (scripts/targets/spef_join.py).
set copies {}
foreach block $::env(TARGETS_BLOCKS) {
  dict set copies $block [get_cells -filter "ref_name == $block" *]
}
if {$::env(TARGETS_SPEF) ne ""} {
  targets_read_spef $::env(TARGETS_SPEF)
}

# CONSTRAINTS
targets_constrain $top $::env(TARGETS_MODE)
# The partitions' SRAMs have a typical view only. Their own constraints give
# them twice the derate, which the top's leave out.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# SLACK
set report [open $::env(TARGETS_REPORT) w]
dict for {block insts} $copies {
  puts $report "COPIES $block [llength $insts] [lmap inst $insts { get_full_name $inst }]"
}
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $report [format "SLACK %s %.1f" $check [expr {$slack * $to_ps}]]
  puts $report "VIOLATIONS $check [sta::endpoint_violation_count $side]"
}

# Worst slack by the copy that holds the endpoint, for the endpoints within
# 100 ps of failing
set owners [concat {*}[lmap inst [concat {*}[dict values $copies]] { get_full_name $inst }]]
foreach {side check} {max setup min hold} {
  set worst [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {100 / $to_ps}]]
  foreach path_end $ends {
    set owner [lindex [split [get_full_name [$path_end pin]] /] 0]
    if {$owner ni $owners} {
      set owner top
    }
    set slack [expr {[sta::time_sta_ui [$path_end slack]] * $to_ps}]
    if {![dict exists $worst $owner] || $slack < [lindex [dict get $worst $owner] 0]} {
      dict set worst $owner [list $slack [get_full_name [$path_end pin]]]
    }
  }
  dict for {owner found} $worst {
    puts $report [format "WORST %s %s %.1f %s" $check $owner {*}$found]
  }
}

# ANNOTATION
# Both counts of report_parasitic_annotation are read. A driver without
# parasitics counts only where its net has a load; a partly annotated one
# always does.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listed [sta::redirect_string_end]
set section ""
set found {}
set drivers {}
set partial {}
set missing_loads 0
foreach line [split $listed \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section drivers
    dict set found drivers $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
    incr missing_loads
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: line not read: $line"
  }
}
if {![dict exists $found drivers] || ![dict exists $found partial]
    || [llength $drivers] != [dict get $found drivers] || [llength $partial] != [dict get $found partial]} {
  error "report_parasitic_annotation: counts not read ($found, [llength $drivers] and [llength $partial] listed)"
}
set unannotated {}
foreach name $drivers {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin]} {
    if {[$pin net] eq "NULL"} continue
    set net [get_nets -of_objects $pin]
  } else {
    set net [get_nets -quiet $pattern]
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend unannotated $name
  }
}
puts $report "UNANNOTATED [llength $unannotated] of [llength $drivers] [lrange $unannotated 0 4]"
puts $report "PARTIAL [llength $partial] $missing_loads [lrange $partial 0 4]"
close $report

# PATHS
set stem [file rootname $::env(TARGETS_REPORT)]
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end > ${stem}_${check}_ends.rpt
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > ${stem}_${check}.rpt
}
