source $::env(HANDOFF_ROOT)/scripts/targets/load.tcl

set level $::env(HANDOFF_LEVEL)

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  read_db $::env(HANDOFF_DB)
  if {[[ord::get_db_block] getName] ne $level} {
    error "the database holds [[ord::get_db_block] getName], not $level"
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  exit
}

# LIBRARIES AND DATABASE
# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(HANDOFF_CORNER)
set libs [targets_kit_libs $corner]
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  lappend libs $lib
}
targets_read_libs $libs
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $level} {
  error "the database holds [[ord::get_db_block] getName], not $level"
}

# CONSTRAINTS
# write_timing_model counts the input driver into every arc, so the SDC is read
# without its driving cell: RMU_TIMING_VIEW skips it where the SDC asks, and
# any set_driving_cell left is dropped while the SDC is read.
set ::env(RMU_TIMING_VIEW) 1
set ::clock_tree_built 1
set ::handoff_drivers_dropped 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  incr ::handoff_drivers_dropped
}
set here [pwd]
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC)
cd $here
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "HANDOFF set_driving_cell dropped: $::handoff_drivers_dropped"

targets_read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The view counts from the clock pin, and the level's own tree latency goes
# into the clock pin's clock_tree_path arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)
