# IR PROBE OF A TOP FLOORPLAN (a design probe, not a check)
# Judges a power grid before placement: OpenROAD's IR solver on a top
# database, with only the partitions and register files drawing current
# (the power of their own runs) and the rail fed at the bump points of a
# feed-point file written by scripts/bump_sources.py. The top's own cells
# are left out. signoff's ir check judges the routed layout; this only
# compares grids with each other (probe ir-probe-1).
#
#   PROBE_DB=top.odb PROBE_NET=VDD PROBE_BUMPS=bumps.toml PROBE_OUT=drop.csv \
#     openroad -no_init -exit -threads 1 scripts/probes/ir_partitions.tcl
#
# Partition power in W: slice and walker from runs slice-11 and walker-14,
# register files from run top-14.
set power {u_slice0 0.0546 u_slice1 0.0546 u_slice2 0.0546 u_slice3 0.0546 u_walker 0.0202
  u_replay.u_rf_hi.u_macro 0.004 u_replay.u_rf_lo.u_macro 0.004}
# Sheet and cut resistances in ohm (the figures of signoff's ASAP7 view)
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set netname $::env(PROBE_NET)

# Feed points: "sources.NET = [["M9", x, y], ...]" of the feed-point file
set handle [open $::env(PROBE_BUMPS)]
set points {}
foreach line [split [read $handle] "\n"] {
  if {[regexp "^sources\\.$netname = (.*)$" $line -> list]} {
    foreach {x y} [regexp -all -inline {[-0-9.]+} [string map {M9 {}} $list]] {
      lappend points $x $y
    }
  }
}
close $handle
if {![llength $points]} {
  error "no feed points for $netname in $::env(PROBE_BUMPS)"
}

# Cells not yet placed by the floorplan stay out of the solve.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus NONE
  }
}
dict for {layer r} $ohms { [$tech findLayer $layer] setResistance $r }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
dict for {name watts} $power {
  psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
}

# The rail's pins become plain wires and the feed points its pins, 1.6 um
# squares on M9.
set net [$block findNet $netname]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net probe_feed]
}
set pin [odb::dbBPin_create $port]
foreach {x y} $points {
  odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
    [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $netname -voltage_file $::env(PROBE_OUT)
