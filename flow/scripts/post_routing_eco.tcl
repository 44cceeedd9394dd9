# ECO AFTER DETAILED ROUTING (POST_DETAIL_ROUTE_TCL)
# Runs in the router's own session, where the detailed router repairs
# incrementally; from a database loaded afresh it routes every net again
# (run walker-eco-1). The level is timed on its own extraction, read once for
# each corner, and what is left is mended:
#   - data slew and capacitance, with RMU_ECO_SLEW_MARGIN percent of margin
#     (repair_design, then a buffer half-way along each net that the
#     extraction still reads over it: slew_extracted.tcl);
#   - clock-tree pins over RMU_ECO_CLOCK_SLEW ps, by the next larger buffer
#     at their driver;
#   - setup and hold misses, to margins of RMU_ECO_SETUP_MARGIN and
#     RMU_ECO_HOLD_MARGIN ps (repair_timing).
# Only new and resized cells move. The flow's own checks of the routed level
# follow this hook.
# The extraction runs in a session of its own on a copy of the database:
# extract_parasitics drops the router's minimum-area patches from the
# database that it reads, and the slice so routed failed signoff's routing
# check on 180 M5 wires (run slice-9).
proc eco_extract {name} {
  set ::env(RMU_ECO_DB) $::env(RESULTS_DIR)/5_2_$name.odb
  set ::env(RMU_ECO_SPEF) $::env(RESULTS_DIR)/5_2_$name.spef
  write_db $::env(RMU_ECO_DB)
  exec openroad -no_init -exit -threads 1 $::env(RMU_FLOW_DIR)/scripts/eco_extract.tcl >& $::env(LOG_DIR)/5_2_$name.log
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RMU_ECO_SPEF)
  }
}

proc eco_report {when} {
  foreach scene [sta::scenes] {
    puts [format "ECO %s, %s: setup %.1f ps, hold %.1f ps" $when $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

eco_extract eco_before
eco_report before

# PARASITICS OF THE ECO'S NETS
# Placement estimates are made and the extraction is read again over them,
# so that every net that the ECO adds or changes is estimated from
# placement and every other net keeps its extraction. With the extraction
# alone the new nets had no parasitics (EST-0027): setup repair timed two
# slew buffers on the slice's worst path on wire-load models, and the slice
# went from +4.8 ps before the ECO to -4.3 ps after it (run slice-12).
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RMU_ECO_SPEF)
}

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

# The flow's dont-use list, which the route stage's session had not applied:
# there repair_design took HB1xp67 delay cells as wire buffers, and a scan
# input of a slice went to -360 ps of setup (run top-eco-1).
set_dont_use $::env(DONT_USE_CELLS)

# DATA SLEW AND CAPACITANCE
# Long nets that the placement's repair left over the SDC's 90 ps limit (the
# top's nets into the partitions' scan inputs and to its AXI ports, run
# top-12), on the extraction; nets that it creates are estimated.
repair_design -slew_margin $::env(RMU_ECO_SLEW_MARGIN) -cap_margin $::env(RMU_ECO_SLEW_MARGIN) -verbose
# What repair_design leaves over the target on the extraction (its buffering
# reads estimated wires): a buffer half-way along each such net.
source $::env(RMU_FLOW_DIR)/scripts/slew_extracted.tcl
set slew_buffers [eco_slew_by_extraction [expr {90.0 * (100 - $::env(RMU_ECO_SLEW_MARGIN)) / 100}] BUFx4_ASAP7_75t_L]

# CLOCK SLEW
# A clock buffer is upsized while any pin of the net that it drives reads
# over the limit: the buffer inputs, the flops' and gates' clock pins and the
# register files' clock pins (over 100 ps at the top's east leaf, run
# top-12). Three rounds at most, each on the slews of the one before.
set limit [sta::time_sta_ui [expr {$::env(RMU_ECO_CLOCK_SLEW) * 1e-12}]]
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized {}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach inst [get_cells -filter "ref_name =~ BUFx*"] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {![llength [get_property $input clocks]]} continue
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {![llength $net]} continue
    set worst 0
    set where ""
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    if {$worst <= $limit} continue
    set index [lsearch $sizes [get_property $inst ref_name]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    puts [format "ECO clock, round %d: %s at %.1f ps, %s to %s" $round $where $worst \
      [get_full_name $inst] [lindex $sizes [expr {$index + 1}]]]
    replace_cell $inst [lindex $sizes [expr {$index + 1}]]
    lappend upsized [get_full_name $inst]
    incr changed
  }
  if {!$changed} break
}
set upsized [lsort -unique $upsized]

# A macro clock pin still over the limit that shares its net gets a buffer
# of its own beside it.
set clock_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [concat [get_cells -quiet -filter "is_macro == 1"] [get_cells -quiet -filter "is_memory == 1"]] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} continue
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr clock_buffers
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -buffer_name eco_clock_buffer_$clock_buffers \
      -net_name eco_clock_net_$clock_buffers -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "ECO clock: %s at %.1f ps gets eco_clock_buffer_%d" [get_full_name $pin] $slew $clock_buffers]
  }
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
puts "ECO: $touched new or resized cells, $slew_buffers slew buffers by the extraction, [llength $upsized] clock buffers upsized, $clock_buffers added at macro clock pins"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
global_connect

# ROUTING, with the flow's own arguments
detailed_route {*}$::all_args

eco_extract eco_after
eco_report after
