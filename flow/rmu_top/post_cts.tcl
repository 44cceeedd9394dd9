# PORT BUDGETS ON THE BUILT TREE, SETUP ONLY
# As in the partitions (post_cts.tcl), but without hold repair: the top's
# tree spreads the core registers' clock from 300 to 794 ps (trial top-6),
# and hold repair against that skew found 12,474 endpoints to mend. The
# tree is to be rebuilt first; until then the top's hold misses are left
# for signoff to measure.
source $::env(RMU_FLOW_DIR)/scripts/clock_repair.tcl
set ::clock_tree_built 1
read_sdc $::env(RMU_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
