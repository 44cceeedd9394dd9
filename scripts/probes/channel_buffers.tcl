# CHANNEL BUFFER PROBE OF A ROUTED TOP (a design probe, not a check)
# Asks what the east slices' scan nets, whose ports stand in the middle
# channel, would read if their buffers could stand in the channel: the
# buffers of each chain net between its port and its partition pin are
# removed, repair_design and repair_timing buffer the nets again, and the
# channel blockages are removed before legalisation, so that the top's
# channel hook (channels.tcl) moves cells out of the partitions only and
# the new buffers may stay in the channel. Both readings use placement parasitics, so they compare the two
# states with each other, not with signoff (probe channel-probe-1).
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/rmu_top/config.mk WORK_HOME=build/flow/rmu_top \
#     run RUN_SCRIPT=scripts/probes/channel_buffers.tcl RUN_LOG_NAME_STEM=channel_probe
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(RMU_FLOW_DIR)/../constraints/rmu_top/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ports {}
foreach bit {8 9 10 11 12 13 14 15} { lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]" }

# Single-fanout buffers of a chain net, from its port towards the partition
proc chain_buffers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set found {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set step 0} {$step < 40} {incr step} {
    set next ""
    set count 0
    foreach iterm [$net getITerms] {
      if {$input && [$iterm isInputSignal]} { set next $iterm; incr count }
      if {!$input && [$iterm isOutputSignal]} { set next $iterm; incr count }
    }
    if {$count != 1} break
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} break
    lappend found [$inst getName]
    set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
  }
  return $found
}

proc probe_report {tag} {
  global ports block dbu
  estimate_parasitics -placement
  set worst_setup 1e9
  foreach slice {u_slice2 u_slice3} {
    foreach bit {0 1 2 3} {
      set pin [get_pins $slice/scan_in\[$bit\]]
      set slack [get_property $pin slack_max]
      if {$slack < $worst_setup} { set worst_setup $slack }
    }
  }
  set worst_slew 0.0
  set over 0
  foreach port $ports {
    if {![string match scan_out* $port]} continue
    set slew [get_property [get_ports $port] slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew }
    if {$slew > 90.0} { incr over }
  }
  set buffers 0
  set in_channel 0
  foreach port $ports {
    foreach name [chain_buffers $port] {
      incr buffers
      set box [[$block findInst $name] getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
      if {$x > 279.0 && $x < 292.5 && $y > 5.4 && $y < 100.0} { incr in_channel }
    }
  }
  puts [format "PROBE %s: worst setup at u_slice2/3 scan inputs %.1f ps, worst scan_out slew %.1f ps (%d of 8 over 90 ps), %d chain buffers, %d in the channel" \
    $tag $worst_setup $worst_slew $over $buffers $in_channel]
}

probe_report before
set removed {}
foreach port $ports { set removed [concat $removed [chain_buffers $port]] }
puts "PROBE: [llength $removed] chain buffers removed"
set before [llength [$block getInsts]]
remove_buffers {*}[get_cells $removed]
set gone [expr {$before - [llength [$block getInsts]]}]
if {$gone != [llength $removed]} {
  utl::error FLW 950 "remove_buffers removed $gone cells, not the [llength $removed] chain buffers."
}
# The final layout's fill leaves no free site for new buffers.
remove_fillers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
# The channels lose their blockages, so that legalisation keeps buffers
# there; cells over the partitions are still moved out (channels.tcl).
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
unset -nocomplain ::env(RMU_PORT_POCKET)
source $::env(RMU_FLOW_DIR)/rmu_top/channels.tcl
detailed_placement
probe_report after
