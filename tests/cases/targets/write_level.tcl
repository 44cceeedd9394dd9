# A placed level in the folder layout of a signoff run, for the flat timing
# case: RMU_OUT/layout/final.v, and parasitics estimated from placement in
# RMU_OUT/parasitics/SS.spef and FF.spef, both at the slow corner's RC.
source scripts/targets/load.tcl
targets_read_libs [targets_kit_libs slow]
read_db $::env(RMU_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

file mkdir $::env(RMU_OUT)/layout $::env(RMU_OUT)/parasitics
estimate_parasitics -placement -spef_file $::env(RMU_OUT)/parasitics/SS.spef
file copy -force $::env(RMU_OUT)/parasitics/SS.spef $::env(RMU_OUT)/parasitics/FF.spef

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RMU_OUT)/layout/final.v
