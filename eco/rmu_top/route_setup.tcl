# THE TOP'S B0 ROUTING SET-UP
# The B0 round sources this file as its global routing set-up
# (FASTROUTE_TCL, eco/b0.mk), before its repairs. It takes the platform's
# layer settings, then takes the wires off every signal net that is not a
# clock net, so that the round routes them all again from their guides and
# keeps the frozen tree's wires.
#
# With A0's wires kept on the nets that the round does not touch, the
# detailed router stopped with DRT-1231 (a pin without access point) on
# scan flops' SE pins of untouched nets three times in a row, each stop
# about 16 minutes into its first pass, with the violations growing from
# 4,942 to 9,880 between the starts (run b0-10). The A0 closure ECO met
# the same stops with the wires of its changed nets alone taken off (run
# top-17), and none once every wire was (run top-18).
source $::env(PLATFORM_DIR)/fastroute.tcl

set b0_block [ord::get_db_block]
set b0_unwired 0
set b0_clock_wired 0
foreach net [$b0_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] eq "NULL"} continue
  set loads [sta::net_load_pins [get_nets [$net getName]]]
  if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} {
    incr b0_clock_wired
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr b0_unwired
}
puts "B0: $b0_unwired signal nets lose their wires to be routed again; $b0_clock_wired clock nets keep theirs"
