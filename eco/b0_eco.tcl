source $::env(B0_ROOT)/eco/b0_load.tcl
b0_report before

# FROZEN CLOCK TREE
# Clock nets are dont_touch, so that no repair buffers them, and no
# sequential cell or clock gate may be chosen, so that no register or gate is
# resized. The tree's drivers stay free of dont_touch, since repair_design
# stops (RSZ-3006) where a buffer goes before a dont_touch pin, such as a
# clock gate's enable; they keep their master and place, which is checked
# after placement.
set clock_drivers {}
foreach net [get_nets *] {
  set loads [sta::net_load_pins $net]
  if {![llength $loads] || ![sta::is_clock [lindex $loads 0]]} continue
  set_dont_touch $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend clock_drivers [get_cells -of_objects $pin]
  }
}
set clock_drivers [lsort -unique $clock_drivers]
set_dont_use [get_lib_cells -quiet {*/SDF* */DFF* */DHL* */DLL* */ICG*}]
set clock_masters [dict create]
foreach cell $clock_drivers {
  dict set clock_masters [get_full_name $cell] [get_property $cell ref_name]
}
puts "B0: [llength $clock_drivers] clock drivers"

# START STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PARASITICS OF THE ROUND'S NETS
# Placement estimates are made, and the extraction read again over them, so
# that every net that the round adds or changes is estimated from placement
# and every other net keeps its extraction, as in the top's closure ECO.
# With the extraction alone, the nets that the round made had no parasitics
# (EST-0027) and its slew buffers were sized on wire-load models: on run
# b0-10's final layout the worst data slews were at the loads of its own
# BUFx4 slew buffers with 8 to 32 loads (89.5 ps at SS).
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $::env(B0_SPEF)
}

# DATA SLEW
# repair_design buffers against estimated wires, and reads more nets over
# the target than the extraction does: 302 in the walker, where the
# extraction read 92, for 288 buffers (run b0-2). A level with
# B0_REPAIR_DESIGN = 0 leaves it out and takes the extraction's step alone.
if {![info exists ::env(B0_REPAIR_DESIGN)] || $::env(B0_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(B0_SLEW_MARGIN) -cap_margin $::env(B0_SLEW_MARGIN) -verbose
}
# INPUT PORT NETS
# The touch-up stage mends routed slew by a faster driver, which a net
# driven by an input port does not have, and routing again can lengthen
# such a net: the slice's fill_entry[54] read under 60 ps on A0's
# extraction and 72.0 ps after the round's routing (run b0-11's first
# start; 9.9 fF before, 12.3 fF after). Each input port net that the
# extraction reads over B0_PORT_SLEW ps gets a buffer half-way to its
# loads; the nets are read here and buffered after the slew step below.
# (This takes the nets nearest the limit; fill_entry[54] itself was under
# it.)
set port_target [sta::time_sta_ui [expr {$::env(B0_PORT_SLEW) * 1e-12}]]
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set net [get_nets [[$bterm getNet] getName]]
  set loads [sta::net_load_pins $net]
  if {![llength $loads] || [sta::is_clock [lindex $loads 0]]} continue
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  if {$worst > $port_target} { lappend port_nets [list $bterm $worst] }
}

# Nets that the extraction still reads over the target, which repair_design
# buffers against estimated wires, get a buffer half-way along.
source $::env(RMU_FLOW_DIR)/scripts/slew_extracted.tcl
set slew_target_ps [expr {70.0 * (100 - $::env(B0_SLEW_MARGIN)) / 100}]
# (A0's routing ECO made buffers of the same names, which OpenROAD made
# unique with a number; those keep their size.)
set a0_slew_buffers [dict create]
foreach cell [get_cells -quiet eco_slew_buffer_*] { dict set a0_slew_buffers [get_full_name $cell] 1 }
set slew_buffers [eco_slew_by_extraction $slew_target_ps BUFx4_ASAP7_75t_L]
# Each such buffer is upsized, within its threshold voltage, while a pin
# that it drives reads over B0_SLEW_SIZE ps on the placement estimates
# (the slew step's target where a level gives none; eco/b0.mk says why
# the walker gives a tighter one); four sizes at most.
set size_ps [expr {[info exists ::env(B0_SLEW_SIZE)] ? $::env(B0_SLEW_SIZE) : $slew_target_ps}]
set size_target [sta::time_sta_ui [expr {$size_ps * 1e-12}]]
set sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set upsized 0
foreach cell [get_cells -quiet eco_slew_buffer_*] {
  if {[dict exists $a0_slew_buffers [get_full_name $cell]]} continue
  for {set step 0} {$step < 4} {incr step} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [sta::net_load_pins $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $size_target} break
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} break
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} break
    set bigger [lindex $sizes [expr {$index + 1}]]$suffix
    puts [format "B0 slew buffer: %s drives %d loads, worst %.1f ps, from %s to %s" [get_full_name $cell] \
      [llength [sta::net_load_pins $net]] $worst $master $bigger]
    replace_cell $cell $bigger
    incr upsized
  }
}
puts "B0: $slew_buffers slew buffers, $upsized upsizing steps"

# The input port nets read above get their buffers now, after the slew
# step has read every net on the extraction, so that both steps read the
# extraction before any buffer goes in.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach item $port_nets {
  lassign $item bterm worst
  # (a net that the slew step buffered already is left)
  set taken 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match eco_slew_buffer_* [[$iterm getInst] getName]] && ![dict exists $a0_slew_buffers [[$iterm getInst] getName]]} { set taken 1 }
  }
  if {$taken} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sx 0.0
  set sy 0.0
  set sinks [[$bterm getNet] getITerms]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set ibox [[$iterm getInst] getBBox]; set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]; set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}] }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {($px + $sx / [llength $sinks]) / 2.0 / $dbu}]
  set y [expr {($py + $sy / [llength $sinks]) / 2.0 / $dbu}]
  incr port_buffers
  puts [format "B0 port net: %s at %.1f ps gets eco_port_buffer_%d at (%.1f, %.1f)" [$bterm getName] $worst $port_buffers $x $y]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
}
puts "B0: $port_buffers input port nets over $::env(B0_PORT_SLEW) ps buffered"

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
# A level with B0_HOLD_PORT_PREFIX (the top) repairs hold from those input
# ports (its walker's ptw_rsp ports) with their minimum input delay
# B0_PORT_HOLD_MARGIN ps earlier than the constraints' (same clock and
# reference register; see eco/b0.mk); signoff reads the constraints alone.
if {[info exists ::env(B0_HOLD_PORT_PREFIX)]} {
  set margin_ports [get_ports -filter "direction == input" $::env(B0_HOLD_PORT_PREFIX)*]
  set_input_delay {*}$::core -min [expr {-$::env(B0_PORT_HOLD_MARGIN)}] $margin_ports
  puts "B0: hold margin of $::env(B0_PORT_HOLD_MARGIN) ps on [llength $margin_ports] input ports $::env(B0_HOLD_PORT_PREFIX)*"
  b0_report "with the ports' hold margin"
}
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -verbose

# PLACEMENT
# Cells that kept their master are LOCKED, so only new and resized cells
# move; taps and macros are LOCKED or FIRM already. A level's own
# legalisation rules come first (the top's channels).
set legalise $::env(RMU_FLOW_DIR)/$::env(DESIGN_NAME)/legalise.tcl
if {[file exists $legalise]} {
  source $legalise
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED CELLS AND NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}

foreach cell $clock_drivers {
  set name [get_full_name $cell]
  if {[get_property [get_cells $name] ref_name] ne [dict get $clock_masters $name]} {
    error "B0: clock driver $name was resized"
  }
  if {[lsearch -exact $changed [$block findInst $name]] >= 0} {
    error "B0: clock driver $name was moved"
  }
}
foreach net [dict values $nets] {
  set loads [sta::net_load_pins [get_nets [$net getName]]]
  if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} {
    error "B0: clock net [$net getName] was changed"
  }
}
puts "B0: [llength $changed] new, resized or moved cells, [dict size $nets] nets to route again"
# The placed change before routing, to read where the router struggles
write_db $::env(RESULTS_DIR)/b0_placed.odb

# ROUTING
# The touched nets lose their wires and get new guides; every other net keeps
# A0's guides. From a database read afresh the detailed router routes every
# net with guides again, which costs about a full detailed route.
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -output_maze $::env(RESULTS_DIR)/b0_maze.log \
  -or_seed 1 -verbose 1]

# DRT-1231 (a pin without access point) can stop the router on nets that
# were not touched. The nets on the pins that its messages name lose their
# wires too, and the router runs again, four times at most (the walker
# stopped on a scan flop's SE pin, run b0-4). The error that reaches Tcl
# holds only its number, so the router's output is read for the pins.
proc b0_detailed_route {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}
set route_rounds 0
while {[lindex [set routed [b0_detailed_route $route_args]] 0]} {
  lassign $routed failed message text
  incr route_rounds
  if {![string match "*DRT-1231*" $message] || $route_rounds > 4} {
    error $message
  }
  set cleared 0
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "B0: DRT-1231 names $name, which has no net"
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      puts "B0: [$net getName] loses its wires after DRT-1231 on $name"
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {!$cleared} {
    error "B0: DRT-1231 names no net with wires to clear"
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# Slew on the routed layout is mended in the next stage (b0_touchup.tcl).
write_db $::env(RESULTS_DIR)/b0_route.odb
