# CLOCK TREE OF THE TOP
# The partitions' clock wire figures (pre_cts.tcl), and legalisation that
# moves cells out of the channels and off the partitions first.
source $::env(RMU_FLOW_DIR)/scripts/pre_cts.tcl
source $::env(RMU_FLOW_DIR)/rmu_top/legalise.tcl

# The AXI clock is made on its gate's output only once the tree is built
# (post_cts.tcl reads the SDC again). With it in place, the tree builder finds
# no path to the 250 AXI registers (CTS-0179) and puts 23 delay buffers ahead
# of the gate: 1185 ps of AXI clock latency at FF against 360 for the core
# registers, and hold misses of 800 ps (trial top-6).
delete_generated_clock [get_clocks axi_clk]

# The trunk by hand, and the tree builder's list of nets under it
source $::env(RMU_FLOW_DIR)/rmu_top/clock_trunk.tcl
