# CLOCK TREE OF THE TOP
# The partitions' clock wire figures (pre_cts.tcl), and legalisation that
# moves cells out of the channels and off the partitions first.
source $::env(RMU_FLOW_DIR)/scripts/pre_cts.tcl
source $::env(RMU_FLOW_DIR)/rmu_top/legalise.tcl
