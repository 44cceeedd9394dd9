# A0 CONSTRAINTS
source constraints/rmu_top/func.sdc

# B0 HOLD UNCERTAINTY
# The revised fast-corner hold guidance and the aging rule add 5 ps to
# A0's 5 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# B0 DATA SLEW
# Data nets drop to 70 ps. Clock paths keep the A0 file's 60 ps, which
# stays the tighter limit on them.
set_max_transition 70 [current_design]
