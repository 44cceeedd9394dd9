# Design probe: data nets over 70 ps at SS on the top's B0 layout with the B0 signoff run's SS extraction
# Run from the checkout: TARGETS_ROOT=$PWD TARGETS_WORK=build/probes TARGETS_CONSTRAINTS=eco/constraints openroad -no_init -threads 1 -exit scripts/probes/b0_slew_nets.tcl (run b0-10)
source $::env(TARGETS_ROOT)/scripts/targets/load.tcl
set libs [targets_kit_libs slow]
foreach b {rmu_slice rmu_walker} { lappend libs $::env(TARGETS_ROOT)/build/b0/$b/results/asap7/$b/b0/${b}_slow.lib }
targets_read_libs $libs
read_db $::env(TARGETS_ROOT)/build/b0/rmu_top/results/asap7/rmu_top/b0/6_final.odb
targets_read_spef $::env(TARGETS_ROOT)/build/signoff_b0/rmu_top/parasitics/SS.spef
targets_constrain rmu_top func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [sta::time_sta_ui 70e-12]
set count 0
foreach net [get_nets *] {
  set loads [sta::net_load_pins $net]
  if {![llength $loads] || [sta::is_clock [lindex $loads 0]]} continue
  set worst 0.0; set wpin ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set s [get_property $pin slew_max]
    if {$s ne "" && $s > $worst} { set worst $s; set wpin [get_full_name $pin] }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set s [get_property $port slew_max]
    if {$s ne "" && $s > $worst} { set worst $s; set wpin [get_full_name $port] }
  }
  if {$worst <= $limit} continue
  incr count
  set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
  set dn [expr {[llength $drv] ? "[get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]" : "port [get_full_name [get_ports -quiet -of_objects $net -filter {direction == input}]]"}]
  set dbnet [$block findNet [get_full_name $net]]
  set wl 0
  if {$dbnet ne "NULL"} {
    set box [$dbnet getTermBBox]
    set wl [expr {([$box dx] + [$box dy]) / double($dbu)}]
  }
  puts [format "SLEW %s %.1f at %s; driver %s; fanout %d; bbox hpwl %.1f um" [get_full_name $net] $worst $wpin $dn [llength $loads] $wl]
}
puts "SLEW nets over: $count"
