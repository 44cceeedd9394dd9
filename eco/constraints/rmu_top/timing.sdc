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

# B0 ROUND'S HOLD MARGIN ON THE WALKER'S PORTS
# The walker's timing view reads its input hold 9.2 ps better than flat
# timing at FF, since its arcs are built without the derates (hand-off
# comparison, run handoff-4), and flat timing of A0 misses hold by 3.2 ps
# at the walker's response registers behind ptw_rsp_data (run flat-5), which
# the view shows the top's sessions at +6.0 ps. The top's B0 round, and only
# it, sets B0_PORT_HOLD_MARGIN (eco/b0.mk): its sessions take the walker's
# input ports' hold budget that many ps earlier, so that its hold repair at
# the top covers the view's gap. Signoff and every other session read this
# file without it.
if {[info exists ::env(B0_PORT_HOLD_MARGIN)]} {
  set_input_delay {*}$core -min [expr {-$::env(B0_PORT_HOLD_MARGIN)}] [get_ports {ptw_rsp_* ptw_req_ready}]
}
