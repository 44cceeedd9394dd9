flat-5: flat timing on the layouts of slice-11, walker-14 and top-18
=====================================================================

``make -f scripts/targets/targets.mk check-flat-timing`` on the signoff
folders of runs slice-11, walker-14 and top-18 (the top's from its full
signoff run): one SPEF joined across the partition edges at each corner
(2,733 nets joined, 40 port nets alone, 0 loaded nets without
parasitics), the top's and the partitions' netlists, both modes, SS and
FF; 4.0 minutes.

.. code-block:: text

   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow 0.5/21.0, func/fast 199.2/-3.2, shift/slow 706.0/21.0, shift/fast 838.2/-2.1 (at least 0); hold -3.2 ps in func/fast; hold -2.1 ps in shift/fast
   func/slow: 0 setup and 0 hold endpoints fail
   func/slow: worst within 100 ps in top: hold 21.0 ps at u_egress.g_lane[0].u_queue.g_entry[11].data[92]$_DFF_P_/SI, setup 0.5 ps at scan_out[8]
   func/slow: worst within 100 ps in u_slice2: hold 21.2 ps at u_slice2/s2_lookup[83]$_DFF_P_/SI, setup 38.2 ps at u_slice2/u_table.g_entry[15].count[1]$_SDFF_PN0_/D
   func/slow: worst within 100 ps in u_walker: hold 22.1 ps at u_walker/u_response.line_data[369]$_DFF_P_/SI, setup 14.3 ps at u_walker/u_read.ptw_req_line[26]$_DFFE_PP_/D
   func/fast: 0 setup and 53 hold endpoints fail
   func/fast: worst within 100 ps in top: hold 3.2 ps at u_egress.g_lane[1].u_queue.g_entry[2].data[119]$_DFF_P_/SI
   func/fast: worst within 100 ps in u_slice0: hold 6.5 ps at u_slice0/s2_lookup[83]$_DFF_P_/SI
   func/fast: worst within 100 ps in u_walker: hold -3.2 ps at u_walker/u_response.line_data[48]$_DFF_P_/D
   shift/fast: 0 setup and 31 hold endpoints fail

===================  =======================  =======================
figure               flat-4 (s-11/w-14/t-16)  flat-5 (s-11/w-14/t-18)
===================  =======================  =======================
setup, func SS       -43.8 ps                 +0.5 ps
hold, FF             -2.2 ps (walker)         -3.2 ps (walker)
top's own hold, FF   +2.8 ps                  +3.2 ps
===================  =======================  =======================

Flat setup is met: the slices' scan inputs, -43.8 ps in flat-4, now pass
with the closure ECO's repeaters; the worst setup endpoint is the scan
output port ``scan_out[8]`` at +0.5 ps. Flat hold still misses at the
walker's registers only (53 endpoints at FF in the functional mode, 31 in
shift), -3.2 ps against +5.2 ps for the walker alone, 1.0 ps worse than
in flat-4.

Read afterwards in the check's own reports (``slack_hold.rpt`` and
``slack_hold_ends.rpt`` of func at FF): every listed endpoint (20 of the
53) is a walker response register ``u_walker/u_response.line_data[N]``,
and the worst paths start at the top's input ports ``ptw_rsp_data[N]``:
the port's input delay counts from the clock of a top register
(``u_staging.g_entry[8].data[74]``, 310.4 ps at FF), the data passes the
top's input buffer and three of the walker's hold buffers (67 ps), and
the walker's register is clocked at 370.5 ps through the top's trunk and
the walker's own tree. So the miss is on the top's port budget into the
walker, not inside the walker: with the walker's timing view the top's
signoff reads this path +6.0 ps (the hand-off's comparison, run
handoff-4), since the view's hold arc at the pin does not carry the 60 ps
by which the walker's registers are clocked after the budget's reference.
The fix is on the top (hold delay on those port nets at the top, or a
budget reference that the walker's tree follows), not in the walker; it
was not made in this run.
