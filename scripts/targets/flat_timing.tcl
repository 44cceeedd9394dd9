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
# Each copy of a block takes its level's SPEF under its instance path.
set copies {}
foreach block $::env(TARGETS_BLOCKS) {
  dict set copies $block [get_cells -filter "ref_name == $block" *]
}
foreach {level spef} $::env(TARGETS_SPEFS) {
  if {$level eq $top} {
    targets_read_spef $spef
    continue
  }
  foreach inst [dict get $copies $level] {
    targets_read_spef $spef -path [get_full_name $inst]
  }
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
}

# Drivers of loaded nets that no SPEF annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listed [sta::redirect_string_end]
set unannotated {}
foreach name [lrange [split $listed \n] 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $pattern]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pattern]}]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend unannotated $name
  }
}
puts $report "UNANNOTATED [llength $unannotated] [lrange $unannotated 0 4]"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file rootname $::env(TARGETS_REPORT)]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file rootname $::env(TARGETS_REPORT)]_hold.rpt
