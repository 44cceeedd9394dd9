# ECO ON THE ROUTED LEVEL
# Reads the routed level with its filler cells (5_3_fillcell.odb, which the
# route stage leaves as it was), times it on its own extraction with each
# corner's parasitics read for that corner, and mends what is left:
#   - setup and hold misses, with margins of RMU_ECO_SETUP_MARGIN and
#     RMU_ECO_HOLD_MARGIN ps (repair_timing);
#   - clock-tree pins over RMU_ECO_CLOCK_SLEW ps at any corner, by the next
#     larger buffer at their driver.
# Only new and resized cells move; the wires of every net whose pins changed
# or moved are routed again. The result is 5_route.odb, which the final stage
# reads, so that a rerun of this stage always starts from the router's
# database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set ::eco_spef $::env(RESULTS_DIR)/5_eco.spef
set ::eco_corners [sta::scenes]

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_report {when} {
  foreach corner $::eco_corners {
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -scene $corner -max] [worst_slack -scene $corner -min]]
  }
}

eco_extract
eco_report before

# Cells before the ECO, by name, with their masters
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The incremental global router follows every edit from here on; it needs
# routes of its own first.
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental

# CLOCK SLEW
# The driver of each clock-tree pin over the limit takes the next size.
set limit [sta::time_sta_ui [expr {$::env(RMU_ECO_CLOCK_SLEW) * 1e-12}]]
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized {}
foreach inst [get_cells -filter "ref_name =~ BUFx*"] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {![llength [get_property $input clocks]]} continue
  set slew [get_property $input slew_max]
  if {![string is double -strict $slew] || $slew <= $limit} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set index [lsearch $sizes [get_property $cell ref_name]]
  if {$index < 0 || $index == [llength $sizes] - 1 || [lsearch $upsized [get_full_name $cell]] >= 0} continue
  puts [format "ECO clock: %s at %.1f ps, %s to %s" [get_full_name $input] \
    [expr {$slew / [sta::time_sta_ui 1e-12]}] [get_full_name $cell] [lindex $sizes [expr {$index + 1}]]]
  replace_cell $cell [lindex $sizes [expr {$index + 1}]]
  lappend upsized [get_full_name $cell]
}

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(RMU_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(RMU_ECO_HOLD_MARGIN) -verbose

# PLACEMENT
# Cells that kept their master stay where they are.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  } else {
    lappend touched $inst
  }
}
puts "ECO: [llength $touched] new or resized cells"
detailed_placement
foreach inst $::eco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a new or resized cell loses its wires and is routed again from
# new guides.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $nets] nets routed again"
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract
eco_report after
write_db $::env(RESULTS_DIR)/5_route.odb
