# Design probe: hold slack at FF from each ptw_rsp_data port with the walker's A0 timing view (top-18 signoff netlist and SPEF)
# Run from the checkout: TARGETS_ROOT=$PWD TARGETS_WORK=build/probes sta -no_splash -threads 1 -exit scripts/probes/ptw_hold_view.tcl (run b0-10)
source $::env(TARGETS_ROOT)/scripts/targets/load.tcl
set libs [targets_kit_libs fast]
foreach b {rmu_slice rmu_walker} { lappend libs $::env(TARGETS_ROOT)/build/flow/$b/results/asap7/$b/base/${b}_fast.lib }
targets_read_libs $libs
read_verilog $::env(TARGETS_ROOT)/build/signoff/rmu_top/layout/final.v
link_design rmu_top
targets_read_spef $::env(TARGETS_ROOT)/build/signoff/rmu_top/parasitics/FF.spef
targets_constrain rmu_top func
for {set i 0} {$i < 512} {incr i} {
  set p [lindex [find_timing_paths -from [get_ports "ptw_rsp_data\[$i\]"] -path_delay min] 0]
  if {$p eq ""} { puts "GAP view $i none"; continue }
  puts "GAP view $i [format %.2f [sta::time_sta_ui [$p slack]]]"
}
