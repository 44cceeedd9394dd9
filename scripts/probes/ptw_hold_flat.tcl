# Design probe: flat hold slack at FF from each ptw_rsp_data port (A0, flat-5's joined SPEF)
# Run from the checkout: TARGETS_ROOT=$PWD TARGETS_WORK=build/probes sta -no_splash -threads 1 -exit scripts/probes/ptw_hold_flat.tcl (run b0-10)
source $::env(TARGETS_ROOT)/scripts/targets/load.tcl
targets_read_libs [targets_kit_libs fast]
foreach level {rmu_slice rmu_walker rmu_top} { read_verilog $::env(TARGETS_ROOT)/build/signoff/$level/layout/final.v }
link_design rmu_top
targets_read_spef $::env(TARGETS_ROOT)/build/targets/flat_timing/rmu_top/spef/FF.spef
targets_constrain rmu_top func
foreach macro {fakeram_256x128 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} { set_timing_derate -early 0.90 -cell_delay $cells; set_timing_derate -late 1.10 -cell_delay $cells }
}
for {set i 0} {$i < 512} {incr i} {
  set p [lindex [find_timing_paths -from [get_ports "ptw_rsp_data\[$i\]"] -path_delay min] 0]
  if {$p eq ""} { puts "GAP flat $i none"; continue }
  puts "GAP flat $i [format %.2f [sta::time_sta_ui [$p slack]]]"
}
