# SETUP REPAIR AT PLACEMENT
# Sizing, rebuffering and Vt swaps on the placed netlist, then legalisation,
# so that a level is judged at placement on repaired timing. Hold is left for
# the clock tree. Only the worst tenth of the failing endpoints is worked on
# here, to keep the stage short; the rest waits for repair after the tree.
set ::env(TNS_END_PERCENT) 10
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Buffers from repair_design and repair_timing join the supplies here, by
# the rules that the grid step stored.
global_connect
