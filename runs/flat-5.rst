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
output port ``scan_out[8]`` at +0.5 ps. Flat hold still misses inside the
walker only (53 endpoints at FF in the functional mode, 31 in shift),
-3.2 ps against +5.2 ps for the walker alone, 1.0 ps worse than in
flat-4. The walker's layout is the same in both; what changed is the top
around it, whose clock trunk buffer ``clock_trunk_buffer_BW`` the closure
ECO upsized. Which part of the top's clock path into the walker's pin
makes the difference was not read. A walker change would rebuild the top,
so it stays listed.
