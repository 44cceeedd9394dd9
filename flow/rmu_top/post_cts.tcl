# CLOCK PIN DRIVERS
# The partitions' clock pins and the clock port, as in the partitions
source $::env(RMU_FLOW_DIR)/scripts/clock_repair.tcl

# The clock port's buffer stands in the middle channel's south pocket
# (RMU_PORT_POCKET, channels.tcl). A second buffer at the channel's north end
# drives the trunk, so that neither drives the 100 um of channel and the
# spine alone (72.7 ps at the port's buffer in run top-14). The closure ECO
# later moves the port's buffer into the channel's mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set port_net [[$port_buffer findITerm Y] getNet]
set box [[$block findBTerm clk] getBBox]
set south_top [tcl::mathfunc::min {*}[lmap inst [get_cells -filter "ref_name == rmu_slice" *] {
  expr {[[[$block findInst [get_full_name $inst]] getBBox] yMax] / double($dbu)}}]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$port_net getName]] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$south_top + 1.0}]] \
  -buffer_name clock_port_relay -net_name clock_port_relay
utl::info FLW 933 "Clock port relay added at [format %.1f [expr {$south_top + 1.0}]] um."

# Register file clock pins, one buffer each. On a leaf of the east tap they
# read 100 ps at SS, and the leaf buffer 127 ps (run top-12).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  foreach pin {wclk rclk} {
    set iterm [[$block findInst [get_full_name $inst]] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [get_full_name $inst]/$pin] -location [list $x $y] \
      -buffer_name clock_regfile_buffer_$count -net_name clock_regfile_$count
    incr count
  }
}
utl::info FLW 932 "Clock drivers added at $count register file clock pins."

# TAP BALANCE
source $::env(RMU_FLOW_DIR)/rmu_top/clock_balance.tcl

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(RMU_SDC)
estimate_parasitics -placement

# Data slew after the tree: the long top nets into the partitions' scan
# inputs and to the AXI ports were left at up to 359 ps (run top-12).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing_helper
detailed_placement
