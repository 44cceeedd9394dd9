# CLOSURE ECO ON THE ROUTED TOP
# Legalisation keeps cells out of the channels (channels.tcl), so repair
# buffers on the scan nets through them stacked at the channel's end. Here
# the channel blockages are lifted for one legalisation, and those nets get
# repeaters placed inside the channels.
# EXTRACTION
# What is over its limit is read on the extraction, made in a session of
# its own; the nets that the stage changes are then estimated from
# placement (see PARASITICS).
set ::env(RMU_ECO_DB) $::env(RESULTS_DIR)/5_route.odb
set ::env(RMU_ECO_SPEF) $::env(RESULTS_DIR)/5_4_closure_before.spef
exec openroad -no_init -exit -threads 1 $::env(RMU_FLOW_DIR)/scripts/eco_extract.tcl >& $::env(LOG_DIR)/5_4_closure_extract.log

# DATABASE, EXTRACTION AND CONSTRAINTS
# The libraries and the routed database as the flow's load_design reads
# them, the extraction at each corner, and then the level's constraints
# themselves, as signoff reads them: the port budgets count from the
# register whose clock arrives nearest the mean (at_mean_arrival), picked
# when the constraints are read. The routing stage's written SDC kept the
# register picked at the tree step: on run top-18's layout this stage read
# setup at SS before any change at -36.3 ps with it and -19.5 ps with the
# constraints read afresh (run top-19).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RMU_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RMU_SDC)
# (the constraints set a variable core of their own: the budgets' words
# -clock and -reference_pin, kept for the hold margin below)
set budget_reference $core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_propagated_clock [all_clocks]
foreach label [array names ::clock_arrival::chosen] {
  puts "CLOSURE: budgets of [lindex [split $label ,] 0] count from [sta::get_full_name $::clock_arrival::chosen($label)]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc closure_report {when} {
  foreach scene [sta::scenes] {
    puts [format "CLOSURE %s, %s: setup %.1f ps, hold %.1f ps" $when $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}
closure_report before

proc is_clock_net {net} {
  set loads [sta::net_load_pins $net]
  return [expr {[llength $loads] && [sta::is_clock [lindex $loads 0]]}]
}

# Worst slew at the loads of a net (pins and output ports)
# (output ports are found through the database: get_ports -of_objects with
# a direction filter stopped the session with a segmentation fault)
proc net_worst_slew {net} {
  set worst 0.0
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set dbnet [$::block findNet [get_full_name $net]]
  if {$dbnet ne "NULL"} {
    foreach bterm [$dbnet getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [get_ports [$bterm getName]] }
    }
  }
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set target_ps [expr {90.0 * (100 - $::env(RMU_ECO_SLEW_MARGIN)) / 100}]
set target [sta::time_sta_ui [expr {$target_ps * 1e-12}]]
set over_before 0
foreach net [get_nets *] {
  if {[is_clock_net $net]} continue
  if {[net_worst_slew $net] > $target} { incr over_before }
}
puts [format "CLOSURE before: %d data nets over %.1f ps" $over_before $target_ps]

# CHANNELS
# The channel blockages (macros.tcl) give the channels' x ranges and the
# spine between the south and north blockages of each channel.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}
# The south blockages end below the die's middle, the north ones begin
# above it.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low 0
set spine_high 0
foreach item $channels {
  lassign $item x0 y0 x1 y1
  if {$y1 <= $middle} { set spine_low [expr {max($spine_low, $y1)}] }
  if {$y0 >= $middle && (!$spine_high || $y0 < $spine_high)} { set spine_high $y0 }
}
if {!$spine_low || !$spine_high || $spine_low >= $spine_high} {
  utl::error FLW 960 "No spine found between the channel blockages."
}
puts [format "CLOSURE: %d channel blockages, spine from %.2f to %.2f um" [llength $channels] \
  [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}]]

# A port in a channel: its x within a blockage's x range
proc channel_of {x} {
  foreach item $::channels {
    lassign $item x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} { return [list $x0 $x1] }
  }
  return ""
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Single-fanout buffers of a port's net, from the port towards the partition
proc chain_buffers {bterm} {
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

# Whether a port's chain of buffers ends at a partition pin alone: the top's
# own chains end at a register whose output also drives its logic, and keep
# their buffers.
proc chain_ends_at_partition {bterm buffers} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {![llength $buffers]} {
    set net [$bterm getNet]
    set others [$net getITerms]
  } else {
    set last [$::block findInst [lindex $buffers end]]
    set net [[$last findITerm [expr {$input ? "Y" : "A"}]] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $last} { lappend others $iterm }
    }
  }
  return [expr {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] isBlock]}]
}

# Path from a port in a channel to another point (dbu): up or down the
# channel to the spine, along the spine, and to the point
# (along the channel's middle, and at least 4 um inside the spine, since
# legalisation moves a cell within 2 um of a partition out to its north or
# south: placed in line with ports at the channel's edge, 62 repeaters were
# moved so in a first start of this stage)
proc channel_path {port other} {
  lassign $port px py
  lassign $other ox oy
  lassign [channel_of $px] x0 x1
  set cx [expr {($x0 + $x1) / 2}]
  set sy [expr {min(max($oy, $::spine_low + 4 * $::dbu), $::spine_high - 4 * $::dbu)}]
  return [list [list $px $py] [list $cx $py] [list $cx $sy] [list $ox $sy] [list $ox $oy]]
}

# Repeaters on a net along a path of points (dbu), driver end first: one
# every RMU_CLOSURE_SPACING um, and one at the path's last point where
# 'last' is set (beside an output port). insert_buffer -net puts the new
# buffer right behind the net's driver, so each next repeater goes on the
# net that the last one drives. (The name of a net that a port drives stays
# with the port: in run top-17, where each repeater went on the net by its
# name, the scan input nets got theirs in reverse order, the one nearest the
# port driving the partition pin 255 um away.)
set spacing [expr {$::env(RMU_CLOSURE_SPACING) * $dbu}]
set repeaters 0
set intended [dict create]
proc path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
proc path_points {path with_last} {
  set length [path_length $path]
  set tail [expr {$with_last ? 3.0 * $::dbu : 0}]
  set count [expr {int(ceil(($length - $tail) / double($::spacing))) - 1}]
  set marks {}
  if {$count > 0} {
    set step [expr {($length - $tail) / double($count + 1)}]
    for {set k 1} {$k <= $count} {incr k} { lappend marks [expr {$k * $step}] }
  }
  if {$with_last} { lappend marks [expr {$length - $tail}] }
  set points {}
  foreach mark $marks {
    set walked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walked + $leg >= $mark && $leg > 0} {
        set f [expr {($mark - $walked) / double($leg)}]
        lappend points [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
                             [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set walked [expr {$walked + $leg}]
    }
  }
  return $points
}
proc add_repeaters {net_name path with_last why} {
  set points [path_points $path $with_last]
  foreach point $points {
    incr ::repeaters
    lassign $point x y
    # The buffer beside an output port drives the port's load: a stronger one
    set cell $::env(RMU_CLOSURE_BUFFER)
    if {$with_last && $point eq [lindex $points end]} { set cell $::env(RMU_CLOSURE_PORT_BUFFER) }
    set inst [insert_buffer -buffer_cell $cell -net [get_nets $net_name] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name closure_buffer_$::repeaters -net_name closure_net_$::repeaters]
    puts [format "CLOSURE repeater %d on %s (%s) at (%.1f, %.1f)" $::repeaters $net_name $why \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    dict set ::intended [get_full_name $inst] $point
    set net_name [[[[$::block findInst [get_full_name $inst]] findITerm Y] getNet] getName]
  }
}

# Partitions with legalisation's 2 um halo (channels.tcl)
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend partitions [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}

# Path from a port to another point (dbu) where the straight line between
# them crosses a partition: along a column 4 um off the partition's nearer
# side, then along the spine. In run top-17, the repeaters of two such
# straight lines (irq over the walker, scan_out[0] over u_slice1) were moved
# out of the partitions by legalisation, up to 100 um.
proc strip_path {port other} {
  lassign $port px py
  lassign $other ox oy
  foreach box $::partitions {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - 2 * $::dbu}]
    set x1 [expr {$x1 + 2 * $::dbu}]
    if {$px < $x0 || $px > $x1 || max($py, $oy) < $y0 || min($py, $oy) > $y1} continue
    set cx [expr {$px - $x0 < $x1 - $px ? $x0 : $x1}]
    set sy [expr {min(max($oy, $::spine_low + 4 * $::dbu), $::spine_high - 4 * $::dbu)}]
    return [list [list $px $py] [list $cx $py] [list $cx $sy] [list $ox $sy] [list $ox $oy]]
  }
  return [list $port $other]
}

# Whether a path of points (dbu) runs through one of the boxes, each
# shrunk by inset on every side
proc crosses_box {path boxes inset} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set sx0 [expr {min([lindex $a 0], [lindex $b 0])}]
    set sx1 [expr {max([lindex $a 0], [lindex $b 0])}]
    set sy0 [expr {min([lindex $a 1], [lindex $b 1])}]
    set sy1 [expr {max([lindex $a 1], [lindex $b 1])}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$sx1 > $x0 + $inset && $sx0 < $x1 - $inset && $sy1 > $y0 + $inset && $sy0 < $y1 - $inset} {
        return 1
      }
    }
  }
  return 0
}

# Whether a path runs over a partition or macro (the boxes without
# legalisation's halo)
proc crosses_partition {path} {
  return [crosses_box $path $::partitions [expr {2 * $::dbu}]]
}

# Whether a path runs through a channel blockage (its inside; a segment
# along a blockage's edge does not)
proc crosses_blockage {path} {
  return [crosses_box $path $::channels 0]
}

# Path from a port to another point (dbu): from a port in a channel along
# the channel and the spine, unless the other point is reached along the
# channel's mouth without crossing a partition or a channel blockage (in a
# first trial of this stage, the first buffers of the top's own scan chains
# in the east channel, 12 um east of its mouth, got paths 220 um long by way
# of the spine; in run top-18, scan_in[28]'s first buffer, at the east
# channel's edge and so inside its x range, got four repeaters up the
# channel and back for about 12 um); from any other port along a strip and
# the spine where the straight line crosses a partition.
proc port_path {port other} {
  lassign $port px py
  lassign $other ox oy
  set channel [channel_of $px]
  if {$channel eq ""} {
    return [strip_path $port $other]
  }
  set direct [list $port [list $ox $py] $other]
  if {![crosses_partition $direct] && ![crosses_blockage $direct]} {
    return $direct
  }
  return [channel_path $port $other]
}

# 1. SCAN PORTS IN THE CHANNELS
set channel_ports {}
set removed {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [bterm_xy $bterm] x y
  if {[channel_of $x] eq ""} continue
  set buffers [chain_buffers $bterm]
  if {![chain_ends_at_partition $bterm $buffers]} {
    puts "CLOSURE: [$bterm getName] keeps its [llength $buffers] buffers (its chain ends at the top's own logic)"
    continue
  }
  lappend channel_ports $bterm
  set removed [concat $removed $buffers]
}
# Every net of these chains, which the next step leaves alone
set chain_nets [dict create]
foreach bterm $channel_ports { dict set chain_nets [[$bterm getNet] getName] 1 }
foreach name $removed {
  foreach pin {A Y} { dict set chain_nets [[[$block findInst $name] findITerm $pin] getNet] getName] 1 }
}

puts "CLOSURE: [llength $channel_ports] scan ports in the channels, [llength $removed] buffers on their nets"
# 2. DATA NETS OVER THE SLEW TARGET ON THE EXTRACTION
# Read on the extraction before any change; the repeaters go in later.
set over {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[dict exists $chain_nets $name]} continue
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} continue
  if {[is_clock_net $net]} continue
  set worst [net_worst_slew $net]
  if {$worst > $target} {
    lappend over [list $name [format "%.1f ps" $worst]]
    dict set chain_nets $name 1
  }
}
# The other one-pin nets of ports in the channels (the top's own scan
# chains, whose chains keep their buffers, and any such net that step 2 did
# not take; in run top-18 test_mode was over the target and went there, its
# path to the centre of its sinks) run the blocked channel from the
# port to their one pin, whatever the extraction reads now: run top-17 read
# scan_out[23] at 190 ps after the rerouting. Each that runs further than
# the spacing gets repeaters.
set port_nets 0
foreach bterm [$block getBTerms] {
  set dbnet [$bterm getNet]
  if {$dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} continue
  set name [$dbnet getName]
  if {[dict exists $chain_nets $name]} continue
  lassign [bterm_xy $bterm] bx by
  if {[channel_of $bx] eq ""} continue
  if {[llength [$dbnet getITerms]] != 1 || [llength [$dbnet getBTerms]] != 1} continue
  if {[is_clock_net [get_nets $name]]} continue
  set other [iterm_xy [lindex [$dbnet getITerms] 0]]
  if {[path_length [port_path [list $bx $by] $other]] <= $spacing} continue
  lappend over [list $name "port in a channel"]
  dict set chain_nets $name 1
  incr port_nets
}
# INCREMENTAL GLOBAL ROUTING
# Started before any change, so that every changed net gets new guides.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# 3. CLOCK SLEW
# A clock buffer is upsized, keeping its threshold voltage, while a pin of
# the net that it drives reads over the limit; three rounds at most.
set limit [sta::time_sta_ui [expr {$::env(RMU_ECO_CLOCK_SLEW) * 1e-12}]]
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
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
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    if {$worst <= $limit} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} continue
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set bigger [lindex $sizes [expr {$index + 1}]]$suffix
    puts [format "CLOSURE clock, round %d: %s at %.1f ps, %s from %s to %s" $round $where $worst \
      [get_full_name $inst] $master $bigger]
    replace_cell $inst $bigger
    lappend upsized [get_full_name $inst]
    incr changed
  }
  if {!$changed} break
}
set upsized [lsort -unique $upsized]
# A clock pin still over the limit behind a buffer of the largest size gets
# a buffer of its own half-way along the wire to it.
set clock_buffers 0
foreach inst [get_cells -filter "ref_name =~ BUFx24*"] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {![llength [get_property $input clocks]]} continue
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -quiet -of_objects $out]
  if {![llength $net]} continue
  lassign [iterm_xy [$block findITerm [get_full_name $out]]] dx dy
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    lassign [iterm_xy [$block findITerm [get_full_name $pin]]] lx ly
    incr clock_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -buffer_name closure_clock_buffer_$clock_buffers \
      -net_name closure_clock_net_$clock_buffers \
      -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
    puts [format "CLOSURE clock: %s at %.1f ps behind %s gets closure_clock_buffer_%d half-way" \
      [get_full_name $pin] $slew [get_full_name $inst] $clock_buffers]
  }
}

# 1. (continued) The chain buffers are taken out through the database, their
# loads joined to their input nets: remove_buffers under incremental global
# routing stopped on these nets (GRT-0703, no routing segment at a pin
# position).
foreach name $removed {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  set ports [$out_net getBTerms]
  odb::dbInst_destroy $inst
  foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
  foreach bterm $ports { $bterm disconnect; $bterm connect $in_net }
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
}
# PARASITICS
# Cells are taken out through the database only before placement estimates
# are made: with the estimates in force, such changes left them
# inconsistent (EST-0104), as in the probe channel-probe-1. The extraction
# is then read again over the estimates, so that the nets that the next
# steps change are estimated from placement and every other net keeps its
# extraction. With estimates alone, hold repair found 944 endpoints under
# its 5 ps margin at FF, where the extraction reads five.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RMU_ECO_SPEF)
}

# 1. (continued) Repeaters on the channel scan nets
set channel_nets {}
foreach bterm $channel_ports {
  set net [$bterm getNet]
  lappend channel_nets [$net getName]
  lassign [bterm_xy $bterm] px py
  set far ""
  foreach iterm [$net getITerms] { set far [iterm_xy $iterm] }
  if {$far eq "" || [llength [$net getITerms]] != 1} {
    utl::error FLW 962 "Scan port [$bterm getName] does not reach one pin after its buffers are removed."
  }
  set path [port_path [list $px $py] $far]
  if {[$bterm getIoType] eq "INPUT"} {
    add_repeaters [$net getName] $path 0 "scan input in a channel"
  } else {
    add_repeaters [$net getName] [lreverse $path] 1 "scan output in a channel"
  }
}

foreach item $over {
  lassign $item name why
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL"} continue
  set driver {}
  set sinks {}
  set port ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driver [iterm_xy $iterm] } else { lappend sinks [iterm_xy $iterm] }
  }
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [bterm_xy $bterm] } else { lappend sinks [bterm_xy $bterm]; set port $bterm }
  }
  if {![llength $driver] || ![llength $sinks]} continue
  if {$port ne "" && [llength $sinks] == 1} {
    set end [bterm_xy $port]
    set last 1
  } else {
    set sx 0; set sy 0
    foreach sink $sinks { set sx [expr {$sx + [lindex $sink 0]}]; set sy [expr {$sy + [lindex $sink 1]}] }
    set end [list [expr {$sx / double([llength $sinks])}] [expr {$sy / double([llength $sinks])}]]
    set last 0
  }
  set path [list $driver $end]
  # A net with a port in a channel runs along the channel and the spine,
  # one with a port beside a partition along a strip and the spine.
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set path [port_path $driver $end]
    } else {
      set path [lreverse [port_path $end $driver]]
    }
  }
  set before_count $::repeaters
  add_repeaters $name $path $last $why
  # A short net over the target still gets one buffer half-way.
  if {$::repeaters == $before_count} {
    set mid [list [expr {([lindex $driver 0] + [lindex $end 0]) / 2.0}] [expr {([lindex $driver 1] + [lindex $end 1]) / 2.0}]]
    add_repeaters $name [list $driver $mid $end] 1 "$why, half-way"
  }
}
puts "CLOSURE: [expr {[llength $over] - $port_nets}] data nets over [format %.1f $target_ps] ps on the extraction and $port_nets other port nets in the channels, $repeaters repeaters in all"

# 3. (continued) CLOCK PORT BUFFER IN THE MOUTH
# The clock port's buffer stood at the north end of the middle channel,
# beside the trunk's relay, since the tree step of run top-16, so the port
# drove the channel's length itself: 64.5 ps at the buffer's input at SS
# on run top-18's layout, over the clock path limit of 60 ps. It moves into
# the channel's mouth, between the die's edge and the channel blockage, on
# the channel's middle line (a cell within 2 um of a partition is moved out
# to its north or south by channels.tcl: in a trial at the port's x, it went
# back 101.7 um), and drives the channel itself. Legalisation places it (it
# is left unlocked below). Its input then reads about 19 ps at SS on
# placement estimates, but the channel's length, about 100 um, is mostly
# wire: driving it alone, the buffer left the relay's input at 113.0 ps on
# placement estimates and 63.4 ps on global-route estimates in a trial
# (109.2 ps as a BUFx24), so a repeater goes half-way along the channel's
# middle line to the relay. (The session keeps the extraction of the nets
# on the moved buffer's pins, since a moved cell's nets are not estimated
# again over the extraction; the repeater's new net is estimated.) The
# trial switch reads the clock pins on global-route estimates.
set unlocked {}
set clock_port [$block findBTerm $::env(RMU_CLOSURE_CLOCK_PORT)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL" || [llength [[$clock_port getNet] getITerms]] != 1} {
  utl::error FLW 963 "Clock port $::env(RMU_CLOSURE_CLOCK_PORT) does not drive one buffer."
}
set clock_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
lassign [bterm_xy $clock_port] px py
set channel [channel_of $px]
if {$channel eq ""} {
  utl::error FLW 964 "Clock port $::env(RMU_CLOSURE_CLOCK_PORT) is not in a channel."
}
lassign $channel cx0 cx1
# The mouth: from the core's edge at the port's side to the nearest
# blockage of the channel
set mouth_low [$core yMin]
set mouth_high [$core yMax]
foreach item $channels {
  lassign $item x0 y0 x1 y1
  if {$x0 != $cx0 || $x1 != $cx1} continue
  if {$py < $middle} {
    set mouth_high [expr {min($mouth_high, $y0)}]
  } else {
    set mouth_low [expr {max($mouth_low, $y1)}]
  }
}
set box [$clock_buffer getBBox]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set mx [expr {($cx0 + $cx1) / 2}]
set my [expr {($mouth_low + $mouth_high) / 2}]
puts [format "CLOCK PORT: %s (%s) from (%.2f, %.2f) to the mouth at (%.2f, %.2f) um, mouth y %.2f to %.2f um" \
  [$clock_buffer getName] [[$clock_buffer getMaster] getName] \
  [expr {([$box xMin] + $width / 2) / double($dbu)}] [expr {([$box yMin] + $height / 2) / double($dbu)}] \
  [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [expr {$mouth_low / double($dbu)}] [expr {$mouth_high / double($dbu)}]]
$clock_buffer setLocation [expr {round($mx - $width / 2)}] [expr {round($my - $height / 2)}]
$clock_buffer setPlacementStatus PLACED
dict set unlocked [$clock_buffer getName] 1
dict set intended [$clock_buffer getName] [list $mx $my]
set relay_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells [$clock_buffer getName]] \
  -filter "direction == output"]] -filter "direction == input"]
set far_y 0
foreach pin $relay_pins {
  set far_y [expr {max($far_y, [lindex [iterm_xy [$block findITerm [get_full_name $pin]]] 1])}]
}
set ry [expr {($my + $far_y) / 2.0}]
set repeater [insert_buffer -buffer_cell $::env(RMU_CLOSURE_CLOCK_REPEATER) -load_pins $relay_pins \
  -buffer_name closure_clock_port_repeater -net_name closure_clock_port_net \
  -location [list [expr {$mx / double($dbu)}] [expr {$ry / double($dbu)}]]]
# (insert_buffer makes the name unique with a number)
dict set intended [get_full_name $repeater] [list $mx $ry]
puts [format "CLOCK PORT: %s (%s) at (%.2f, %.2f) um before %s" [get_full_name $repeater] $::env(RMU_CLOSURE_CLOCK_REPEATER) \
  [expr {$mx / double($dbu)}] [expr {$ry / double($dbu)}] [get_full_name $relay_pins]]

# 4. SETUP AND HOLD
# Hold from the input ports named by RMU_ECO_HOLD_PORT_PREFIX (the
# walker's ptw_rsp ports) is repaired with their minimum input delay
# RMU_ECO_PORT_HOLD_MARGIN earlier than the constraints' (same clock and
# reference register); signoff reads the constraints alone. The walker's
# timing view reads its input hold 6.7 to 11.0 ps better than flat timing
# on each of the 504 ptw_rsp_data paths (run b0-10's probe on run top-18),
# and flat timing missed hold by 3.2 ps at the walker's response registers
# behind those ports (run flat-5). In run top-19 the margin was a pin
# uncertainty on the walker's clock pin, which reached every walker input:
# it put a hold buffer on ptw_req_ready, whose path then missed setup by
# 11.9 ps in flat timing (run flat-6).
repair_timing -setup -setup_margin $::env(RMU_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
set margin_ports [get_ports -filter "direction == input" $::env(RMU_ECO_HOLD_PORT_PREFIX)*]
set_input_delay {*}$budget_reference -min [expr {-$::env(RMU_ECO_PORT_HOLD_MARGIN)}] $margin_ports
puts "CLOSURE: hold margin of $::env(RMU_ECO_PORT_HOLD_MARGIN) ps on [llength $margin_ports] input ports $::env(RMU_ECO_HOLD_PORT_PREFIX)*"
closure_report "with the ports' hold margin"
repair_timing -hold -hold_margin $::env(RMU_ECO_HOLD_MARGIN) -verbose
closure_report "after the repairs (changed nets estimated)"

# PLACEMENT
# The channel blockages are lifted, cells over the partitions are moved out
# (channels.tcl, which then knows no channel and no port pocket), and only
# new and resized cells move.
set locked {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] && ![dict exists $unlocked $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr touched
  }
}
puts "CLOSURE: $touched new or resized cells ([llength $removed] removed), $repeaters repeaters, [llength $upsized] clock buffers upsized"
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
unset -nocomplain ::env(RMU_PORT_POCKET)
source $::env(RMU_FLOW_DIR)/rmu_top/channels.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach item $channels {
  lassign $item x0 y0 x1 y1 soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} { $blockage setSoft }
}
# Repeaters that legalisation moved more than 5 um from their point
set moved 0
dict for {name point} $intended {
  set box [[$block findInst $name] getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1])}]
  if {$distance > 5 * $dbu} {
    incr moved
    puts [format "CLOSURE: %s moved %.1f um by legalisation" $name [expr {$distance / $dbu}]]
  }
}
puts "CLOSURE: $moved of [dict size $intended] repeaters moved more than 5 um by legalisation"
set in_channels 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach item $channels {
    lassign $item x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr in_channels; break }
  }
}
puts "CLOSURE: $in_channels new cells stand in the channels"

write_db $::env(RESULTS_DIR)/5_4_closure_placed.odb

# ROUTING
# Every net is routed again from its guides. With the wires of the changed
# nets alone destroyed, the router stopped with DRT-1231 (a pin without
# access point) on a register pin that the stage had not touched, in its
# first or second pass, three times running, each time on another pin.
global_route -end_incremental
# RMU_CLOSURE_TRIAL=1 ends the stage here, with the edits legalised and
# globally routed, to judge them before the detailed routing: the data nets
# that read over the slew target on global-route estimates are listed.
if {[env_var_equals RMU_CLOSURE_TRIAL 1]} {
  estimate_parasitics -global_routing
  set trial 0
  foreach net [get_nets *] {
    if {[is_clock_net $net]} continue
    set worst [net_worst_slew $net]
    if {$worst > $target} {
      incr trial
      puts [format "CLOSURE trial: %s %.1f ps on global-route estimates" [get_full_name $net] $worst]
    }
  }
  puts "CLOSURE trial: $trial data nets over [format %.1f $target_ps] ps"
  set trial 0
  foreach net [get_nets *] {
    if {![is_clock_net $net]} continue
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        incr trial
        puts [format "CLOSURE trial: clock pin %s %.1f ps on global-route estimates" [get_full_name $pin] $slew]
      }
    }
  }
  puts "CLOSURE trial: $trial clock pins over $::env(RMU_ECO_CLOCK_SLEW) ps"
  closure_report "trial, global-route estimates"
  report_checks -path_delay min -format end -group_path_count 10
  report_checks -path_delay min -fields {slew cap} -digits 1
  exit
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_closure_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_closure_maze.log \
  -or_seed 1 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_closure.odb
