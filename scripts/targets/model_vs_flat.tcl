source [file dirname [info script]]/load.tcl

set top $::env(TARGETS_TOP)
set corner $::env(TARGETS_CORNER)
set view $::env(TARGETS_VIEW)

# DESIGN
# model: the partitions as their timing views; flat: as their netlists
set libs [targets_kit_libs $corner]
if {$view eq "model"} {
  foreach lib $::env(TARGETS_BLOCK_LIBS) {
    lappend libs $lib
  }
}
targets_read_libs $libs
foreach {level netlist} $::env(TARGETS_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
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
# Inside the partitions the SRAMs take the derate of their own constraints.
# For a diagnosis both timings can be run without any derate, as
# write_timing_model builds its views.
set derates [expr {!$::env(TARGETS_NO_DERATE)}]
if {!$derates} {
  unset_timing_derate
}
if {$view eq "flat" && $derates} {
  foreach macro {fakeram_256x128 fakeram_256x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
}

# CROSSING PATHS
# Input side: paths into a partition's input pins, which end there in the
# model and at the edge registers when flat. Output side: paths out of its
# output pins. The clock pin is left out.
set report [open $::env(TARGETS_REPORT) w]
set worst {}
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
dict for {block insts} $copies {
  puts $report "COPIES $block [llength $insts]"
  foreach inst $insts {
    set name [get_full_name $inst]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input && name != clk"]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    foreach {side pins} [list in $inputs out $outputs] {
      if {![llength $pins]} {
        error "$name has no $side pins"
      }
      set select [expr {$view eq "model" && $side eq "in" ? "-to" : "-through"}]
      foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $delay $select $pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          puts $report "CROSS $block $name $side $check none"
          continue
        }
        set end [lindex $ends 0]
        set slack [expr {[sta::time_sta_ui [$end slack]] * $to_ps}]
        puts $report [format "CROSS %s %s %s %s %.1f %s %s" $block $name $side $check $slack \
          [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        lappend worst [list "$name $side $check" $delay [get_property $end startpoint] [$end pin]]
      }
    }
  }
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
puts $report "DONE"
close $report

# Worst path of each side, for the record
set paths [open [file rootname $::env(TARGETS_REPORT)]_paths.rpt w]
foreach entry $worst {
  lassign $entry title delay from to
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -fields {slew cap}
  puts $paths "PATH $title\n[sta::redirect_string_end]"
}
close $paths
