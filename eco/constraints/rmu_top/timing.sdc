# A0 CONSTRAINTS
# The ECO's own sessions time both modes at once, with scan_en and
# test_mode left free, as the flow does.
source constraints/rmu_top/timing.sdc

# B0 HOLD UNCERTAINTY
# The revised fast-corner hold guidance and the aging rule add 5 ps to
# A0's 5 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# B0 DATA SLEW
# Data nets drop to 70 ps. Clock paths keep the A0 file's 60 ps, which
# stays the tighter limit on them.
set_max_transition 70 [current_design]
