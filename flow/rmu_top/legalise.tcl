# LEGALISATION PAST THE CHANNELS AND PARTITIONS
# The clock tree builder and the repairs after it put cells in the channel
# blockages and over the partitions, where legalisation finds no row within
# its reach (DPL-0036 on two clock buffers after the tree, run top-6). The
# flow's steps legalise without a hook before it, so detailed_placement is
# replaced, for the rest of the session, by one that first moves such cells
# out (channels.tcl).
if {[info commands ::rmu_detailed_placement] eq ""} {
  rename ::detailed_placement ::rmu_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(RMU_FLOW_DIR)/rmu_top/channels.tcl
    ::rmu_detailed_placement {*}$args
  }
}
