# LIBRARIES
set ::targets_kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::targets_stem {slow SS typical TT fast FF}

# The ICG's falling-only arc carries the condition that the gate is open,
# which disables its default arc, so a gate held open by test_mode would pass
# no rising edge and its branch would have no clock. The copy drops it.
proc targets_open_gate {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $lib
  }
  file mkdir $::env(TARGETS_WORK)/liberty
  set copy $::env(TARGETS_WORK)/liberty/[file tail $lib]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

proc targets_kit_libs {corner} {
  set stem [dict get $::targets_stem $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $::targets_kit/asap7sc7p5t_AO_${vt}_${stem}_nldm_211120.lib.gz
    lappend libs $::targets_kit/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz
    lappend libs $::targets_kit/asap7sc7p5t_OA_${vt}_${stem}_nldm_211120.lib.gz
    lappend libs [targets_open_gate $::targets_kit/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_220123.lib]
    lappend libs $::targets_kit/asap7sc7p5t_SIMPLE_${vt}_${stem}_nldm_211120.lib.gz
  }
  # The SRAMs and register files have a typical view only.
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libs $::targets_kit/$macro.lib
  }
  return $libs
}

proc targets_read_libs {libs} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
}

# PARASITICS
# A flat layout may keep slashes in its names, and its SPEF then uses
# another divider. The reader must take the file's own.
proc targets_read_spef {spef args} {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# TARGETS_CONSTRAINTS names the folder of each level's constraints, relative
# to the checkout: constraints for A0 (the default), eco/constraints for B0.
proc targets_constrain {level mode} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(TARGETS_ROOT)
  set folder constraints
  if {[info exists ::env(TARGETS_CONSTRAINTS)] && $::env(TARGETS_CONSTRAINTS) ne ""} {
    set folder $::env(TARGETS_CONSTRAINTS)
  }
  puts "targets: constraints $folder/$level/$mode.sdc"
  foreach sdc [list $folder/$level/$mode.sdc] {
    if {![file exists $sdc]} {
      error "no constraints $sdc"
    }
    source $sdc
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# FINAL DATABASE
# The kit's and the partitions' Liberty for one corner (TARGETS_BLOCK_LIBS at
# the top), then the level's database, which must hold that level.
proc targets_read_level {level corner} {
  set libs [targets_kit_libs $corner]
  foreach lib $::env(TARGETS_BLOCK_LIBS) {
    lappend libs $lib
  }
  targets_read_libs $libs
  read_db $::env(TARGETS_DB)
  if {[[ord::get_db_block] getName] ne $level} {
    error "the database holds [[ord::get_db_block] getName], not $level"
  }
}
