# BEFORE GLOBAL ROUTING OF THE TOP
# Legalisation past the channels and partitions, and incremental global
# routes that go on with a small overflow (allow_overflow.tcl).
source $::env(RMU_FLOW_DIR)/rmu_top/legalise.tcl
source $::env(RMU_FLOW_DIR)/rmu_top/route/allow_overflow.tcl
