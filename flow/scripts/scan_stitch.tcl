# SCAN CHAINS
# A chain runs from a scan_in bit that drives nothing to the scan_out bit of
# the same index that the RTL ties low. The scan flops are taken clock gate
# by clock gate where RMU_SCAN_GATE_ORDER is 1, each gate's flops in a
# serpentine over bands of RMU_SCAN_BAND um, and the sequence is cut into
# chains of equal length. A
# shift path between two gates' branches crosses the tree's skew and needed
# hold buffers (1,290 of the walker's 1,294 buffered scan inputs in run
# walker-9); inside one branch it needs almost none. Flops that match
# RMU_SCAN_ORDERED (a synchroniser) stay together in the order of their data
# path, and never end a chain. The scan enable reaches the flops through a
# tree of buffers, each driving RMU_SCAN_FANOUT neighbours along the chains:
# left as one net of 11,000 loads, it stalls the resizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driven_by_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  if {[driven_by_logic [$bterm getNet]]} continue
  if {$scan_in eq "NULL" || [llength [[$scan_in getNet] getITerms]] > 0} {
    utl::error FLW 905 "scan_out\[$bit\] is tied off but scan_in\[$bit\] is not free."
  }
  lappend bits $bit
}
set bits [lsort -integer $bits]
if {![llength $bits]} {
  utl::error FLW 906 "No free scan ports."
}

# Scan flops and the units they are stitched in
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
# The flop among members that feeds D, through buffers and inverters (those
# of timing-driven placement included)
proc source_flop {inst members} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {$driver in $members} { return $driver }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set ordered_patterns [expr {[info exists ::env(RMU_SCAN_ORDERED)] ? $::env(RMU_SCAN_ORDERED) : {}}]
set ordered {}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set grouped 0
  foreach pattern $ordered_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict lappend ordered $pattern $inst
      set grouped 1
    }
  }
  if {!$grouped} {
    lappend units [list {*}[center $inst] $inst]
  }
}

# Each synchroniser in data-path order: every flop after the one that feeds it
dict for {pattern members} $ordered {
  set chain {}
  foreach inst $members {
    if {[source_flop $inst $members] eq ""} { set chain [list $inst] }
  }
  while {[llength $chain] < [llength $members]} {
    set next ""
    foreach inst $members {
      if {$inst ni $chain && [source_flop $inst $members] eq [lindex $chain end]} { set next $inst }
    }
    if {$next eq ""} {
      set by_name {}
      foreach inst $members { dict set by_name [$inst getName] $inst }
      set chain [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
      utl::warn FLW 907 "Flops matching $pattern show no chain of stages; they are stitched in name order."
      break
    }
    lappend chain $next
  }
  lappend units [list {*}[center [lindex $chain 0]] {*}$chain]
}

# The clock gate that drives a flop, through buffers and inverters, or the
# root for an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Gates in the order of their flops' mean x, each gate's flops in a serpentine
set band [expr {round($::env(RMU_SCAN_BAND) * $dbu * 2)}]
# RMU_SCAN_GATE_ORDER 0 takes every flop as one group, a serpentine over
# the level: at the top the egress queues' entries each have a gate whose
# flops span the whole queue, and chains taken gate by gate crossed the
# spine so often that global routing overflowed there (run top-13).
set by_gate {}
foreach unit $units {
  set gate [expr {$::env(RMU_SCAN_GATE_ORDER) ? [clock_gate [lindex $unit 2]] : ""}]
  dict lappend by_gate $gate $unit
}
set gates {}
dict for {gate members} $by_gate {
  set sum 0
  foreach unit $members { incr sum [lindex $unit 0] }
  lappend gates [list [expr {$sum / [llength $members]}] $gate]
}
set sequence {}
foreach entry [lsort -integer -index 0 $gates] {
  set serpentine {}
  foreach unit [dict get $by_gate [lindex $entry 1]] {
    lassign $unit x y
    set column [expr {$x / $band}]
    lappend serpentine [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $serpentine]] {
    lappend sequence [list [lindex $entry 1] [lindex $item 2]]
  }
}

# Cut into chains of equal length
set flop_count 0
foreach unit $units { incr flop_count [expr {[llength $unit] - 2}] }
set per_chain [expr {int(ceil(double($flop_count) / [llength $bits]))}]

set groups {}
set group {}
set length 0
foreach item $sequence {
  lappend group $item
  incr length [expr {[llength [lindex $item 1]] - 2}]
  if {$length >= $per_chain && [llength $groups] < [llength $bits] - 1} {
    lappend groups $group
    set group {}
    set length 0
  }
}
lappend groups $group

# Port buffers
# buffer_ports ran before the chains existed, so each scan port gets its
# buffer here, beside the pin. Without it hold repair cannot add delay on a
# scan_in net, and loops on its first flop.
proc port_buffer {block bterm name} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RMU_SCAN_BUFFER)] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each group
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set stitched {}
foreach bit $bits group $groups {
  set order [lmap item $group { lindex $item 1 }]
  set crossings 0
  for {set i 1} {$i < [llength $group]} {incr i} {
    if {[lindex $group $i 0] ne [lindex $group [expr {$i - 1}] 0]} { incr crossings }
  }
  if {[llength [lindex $order end]] > 3 && [llength $order] > 1} {
    set order [list {*}[lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set flops {}
  foreach unit $order { lappend flops {*}[lrange $unit 2 end] }
  lappend stitched {*}$flops

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set buffer [port_buffer $block $scan_in "scan_in_buffer_$bit"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # The scan output leaves its tie-off for the last flop.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [port_buffer $block $scan_out "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffered_$bit"]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net
  set terms [$tie_net getITerms]
  if {![llength [$tie_net getBTerms]] && [llength $terms] <= 1} {
    foreach iterm $terms {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  puts $report "scan_in\[$bit\] -> scan_out\[$bit\]: [llength $flops] flops, $crossings clock-gate changes, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  if {[llength $flops] > $::env(RMU_SCAN_MAX_LENGTH)} {
    utl::warn FLW 908 "Chain $bit has [llength $flops] flops, over $::env(RMU_SCAN_MAX_LENGTH)."
  }
}
close $report

# Scan enable tree, built from the flops up
# Buffers and nets take different names: a netlist with an instance and a
# net of one name lost those nets' parasitics in signoff (run slice-7).
proc enable_tree {block loads level} {
  set fanout $::env(RMU_SCAN_FANOUT)
  set enable_net [[$block findBTerm scan_en] getNet]
  if {[llength $loads] <= $fanout} {
    foreach iterm $loads { $iterm connect $enable_net }
    return
  }
  set master [[ord::get_db] findMaster $::env(RMU_SCAN_BUFFER)]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name "${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$name"]
    set net [odb::dbNet_create $block "scan_enable_$name"]
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr x [expr {[$box xMin] / [llength $group]}]
      incr y [expr {[$box yMin] / [llength $group]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend inputs [$buffer findITerm A]
  }
  enable_tree $block $inputs [expr {$level + 1}]
}
enable_tree $block [lmap flop $stitched { $flop findITerm SE }] 0
global_connect
utl::info FLW 909 "Stitched $flop_count scan flops under [dict size $by_gate] clock gates into [llength $bits] chains."
