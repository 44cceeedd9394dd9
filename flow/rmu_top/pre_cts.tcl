# CLOCK TREE OF THE TOP
# The partitions' clock wire figures (pre_cts.tcl), and legalisation that
# moves cells out of the channels and off the partitions first.
source $::env(RMU_FLOW_DIR)/scripts/pre_cts.tcl
source $::env(RMU_FLOW_DIR)/rmu_top/legalise.tcl

# The flow's sessions have no AXI clock (RMU_FLOW_AXI_AS_CORE, in the SDC):
# the tree builder, given it, found no path to the 250 AXI registers
# (CTS-0179) and put 23 delay buffers ahead of their gate (trial top-6).

# The trunk by hand, and the tree builder's list of nets under it
source $::env(RMU_FLOW_DIR)/rmu_top/clock_trunk.tcl
