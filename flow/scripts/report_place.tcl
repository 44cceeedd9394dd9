# PLACEMENT FIGURES
# Writes the figures of a placed level to RMU_REPORT (JSON), its worst paths
# beside it, and a picture to RMU_IMAGE. Global routing is run for the
# congestion figure only and not saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

# Timing
dict set figures setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set figures setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set figures hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

source $::env(RMU_FLOW_DIR)/scripts/margin_counts.tcl
dict set figures hold_within_5ps [margin_near_hold]
dict set figures data_nets_70_90ps [margin_slow_nets]

# Cells
set cells 0
set cell_area 0.0
set slvt 0
set flops 0
set area_all 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set area_all [expr {$area_all + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set figures flops $flops
dict set figures utilization_pct [format %.1f [expr {100.0 * $area_all / $core_area}]]
dict set figures core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
set violations [check_placement -verbose]
dict set figures placement_violations [expr {$violations eq "" ? 0 : $violations}]

report_checks -path_delay max -group_path_count 20 -format end > [file rootname $::env(RMU_REPORT)]_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> [file rootname $::env(RMU_REPORT)]_paths.rpt

# Congestion
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file [file rootname $::env(RMU_REPORT)]_congestion.rpt

set out [open $::env(RMU_REPORT) w]
puts $out "\{"
puts $out [join [lmap {key value} $figures { format "  \"%s\": \"%s\"" $key $value }] ",\n"]
puts $out "\}"
close $out
