# PORT BUDGETS ON THE BUILT TREE, WITHOUT THE AXI CLOCK
# As in the partitions (scripts/post_cts.tcl), except that the AXI clock is
# taken out again once the SDC is read, so that repair times the AXI
# registers by the core clock through their gate, corner by corner. With
# both corners loaded, the generated clock took the slow corner's latency up
# to its gate at the fast corner too: repair saw hold misses on core-to-AXI
# paths that neither corner has, and its hold buffers left setup at
# -187.3 ps from u_axi.fault_held[26] to u_axi.fault_log[26] (trial of run
# top-11; at SS the AXI registers' clock came 132 ps before the core
# registers'). The AXI clock's edges fall on core edges, so every path
# between core and AXI registers is a one-cycle path under either clock;
# what repair loses is the AXI ports' budgets, which sign-off times.
source $::env(RMU_FLOW_DIR)/scripts/clock_repair.tcl
set ::clock_tree_built 1
read_sdc $::env(RMU_SDC)
delete_generated_clock [get_clocks axi_clk]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
