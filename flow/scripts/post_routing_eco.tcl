# ECO AFTER DETAILED ROUTING (POST_DETAIL_ROUTE_TCL)
# Runs in the router's own session, where the detailed router repairs
# incrementally; from a database loaded afresh it routes every net again
# (run walker-eco-1). The level is timed on its own extraction, read once for
# each corner, and what is left is mended:
#   - clock-tree pins over RMU_ECO_CLOCK_SLEW ps, by the next larger buffer
#     at their driver;
#   - setup and hold misses, to margins of RMU_ECO_SETUP_MARGIN and
#     RMU_ECO_HOLD_MARGIN ps (repair_timing).
# Only new and resized cells move. The flow's own checks of the routed level
# follow this hook.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_eco.spef
  }
}

proc eco_report {when} {
  foreach scene [sta::scenes] {
    puts [format "ECO %s, %s: setup %.1f ps, hold %.1f ps" $when $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

define_process_corner -ext_model_index 0 X
eco_extract
eco_report before

# A level's own legalisation rules, where it has them (the top's channels)
set legalise $::env(RMU_FLOW_DIR)/$::env(DESIGN_NAME)/legalise.tcl
if {[file exists $legalise]} {
  source $legalise
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK SLEW
set limit [sta::time_sta_ui [expr {$::env(RMU_ECO_CLOCK_SLEW) * 1e-12}]]
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized {}
foreach inst [get_cells -filter "ref_name =~ BUFx*"] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {![llength [get_property $input clocks]]} continue
  set slew [get_property $input slew_max]
  if {![string is double -strict $slew] || $slew <= $limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set index [lsearch $sizes [get_property $cell ref_name]]
  if {$index < 0 || $index == [llength $sizes] - 1 || [get_full_name $cell] in $upsized} continue
  puts [format "ECO clock: %s at %.1f ps, %s to %s" [get_full_name $input] $slew \
    [get_full_name $cell] [lindex $sizes [expr {$index + 1}]]]
  replace_cell $cell [lindex $sizes [expr {$index + 1}]]
  lappend upsized [get_full_name $cell]
}

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(RMU_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(RMU_ECO_HOLD_MARGIN) -verbose

# PLACEMENT: cells that kept their master stay where they are.
set touched 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr touched
  }
}
puts "ECO: $touched new or resized cells, [llength $upsized] clock buffers upsized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
global_connect

# ROUTING, with the flow's own arguments
detailed_route {*}$::all_args

eco_extract
eco_report after
