top-14: the top on the partitions at 52% and 54%, chains in one serpentine, repair after global routing
========================================================================================================

As run top-13 (balanced tree, three corners, AXI hold budgets on
``core_clk``, M8/M9 mesh), with two changes: the scan chains in one
serpentine over the level (``RMU_SCAN_GATE_ORDER = 0``; gate-ordered chains
overflowed global routing in the spine in top-13), and slew, setup and
hold repaired again after global routing (``SKIP_INCREMENTAL_REPAIR = 0``).
Eight cores. Synthesis, floorplan, placement, the tree step and global
routing read the views of runs slice-10 and walker-13. While it routed,
the walker and the slice were routed again with the routing ECO's slew step
(runs walker-14 and slice-11), so the later stages of this run and its
signoff read those partitions' files; the top is therefore rebuilt from
synthesis on the next run.

Stage times: synthesis 1.4 min, floorplan 1.4, placement 21.4, tree step
13.1, global routing with repair 18.9.

The tree step
-------------

.. code-block:: text

   [INFO FLW-0931] Clock trunk: A 2, BW 2, BE 1, W 178, SW 1057, SE 751, E 1278 sinks.
   [INFO FLW-0938] Clock groups before at SS: SW 452.7, SE 474.2, E 478.2, W 441.0, u_slice0 519.0, u_slice1 519.5, u_slice2 393.6, u_slice3 414.1, u_walker 525.1 ps
   [INFO FLW-0938] Clock groups after round 1 at SS: SW 525.2, SE 521.9, E 525.9, W 537.5, u_slice0 518.1, u_slice1 518.6, u_slice2 515.0, u_slice3 535.0, u_walker 523.3 ps
   [INFO FLW-0939] Clock balance: 21 delay buffers.
   [INFO RSZ-0059] Removed 62 buffers.
   [INFO RSZ-0046] Found 4667 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5270 hold buffers.

The groups came within 22.5 ps of each other, as in top-13. The tree
step's hold buffers rose from 934 (top-13, chains by gate) to 5,270 with
the serpentine: shift paths from one gate's branch to another's. Setup
after the step's repair: +6.3 ps at SS (one endpoint short of the 10 ps
margin).

Global routing
--------------

No overflow (10.77% of the resources used; M7 0.09%). The repair on the
global routes found 766 slew violations and inserted 805 buffers, then
setup repair removed 70 buffers, resized 131 cells and left
``u_slice2/scan_in[0]`` at -211.9 ps; hold repair inserted 784 buffers.

A session on the routed database (slow corner only, the signoff SDC of
the functional mode, global-route parasitics) read:

.. code-block:: text

   worst slack max -239.6
   worst slack min 20.5
   u_slice2/scan_in[0] (rmu_slice)      1350.3 1590.0 -239.6 (VIOLATED)   from the port scan_in[8]
   u_axi.fault_held[31]$_DFFE_PP_/D     1426.6 1444.6  -18.0 (VIOLATED)
   104 pins over the 90 ps slew: s_axi_rdata (32), scan_out (25), xlt_hdr0 (6),
   partition scan inputs (7), repair's own wire buffers; worst wire54587/A 790.8 ps

Where the worst nets run (driver and load places in um):

.. code-block:: text

   net45652:        place45653 BUFx24 (461.3, 28.1) -> wire54587/A (289.2, 101.0)
   net48365:        wire48366 BUFx6f (281.4, 102.6) -> u_slice0/scan_in[0] (121.8, 156.5)
   req_credit[1]:   wire7504 BUFx16f (134.7, 129.9) -> port (0.0, 130.3)
   scan_out[2]:     wire32595 BUFx16f (272.8, 147.7) -> port (281.4, 0.0)
   s_axi_rdata[22]: output1166 BUFx6f (571.6, 147.2) -> port (564.9, 256.9)

Each is a single wire of 100 to 245 um from a large driver, most of them
from one of the repair's own long-wire buffers (``wire*``): the chain of
buffers that repair_design lays along a long net has lost its middle
members. The setup repair that follows each slew repair starts with
UnbufferMove, which removed 62 buffers after the tree and 70 after global
routing, about as many as the nets left over the limit; its moves do not
weigh slew. Two kinds of net cannot be buffered along their length in any
case: the scan and clock ports on the bottom edge in the channel between
the slice columns (x 279.9 to 291.8 um), since no cell may stand in a
channel, and the AXI ports on the north edge, whose nets run 110 um up the
east strip.

Fixes for the next top run, not made in this one: setup repair without
buffer removal (``SKIP_BUFFER_REMOVAL = 1``) after each slew repair, so
that the repair's buffer chains stay whole; the ports in the channel and
the AXI ports judged again in the global routing session before detailed
routing. Detailed routing was started on this database all the same, to
learn the routed hold, clock, IR and DRC state of the top on the new
partitions.

Detailed routing, final and signoff
-----------------------------------

Detailed routing took 110.7 minutes on eight cores (143 in run top-12):
26,307 violations after the first pass, then 4,980, 3,878, 196, 8 and 0.
The final stage took 6.9 minutes. The bump feed points were written again
for this outline (``scripts/bump_sources.py`` on this run's final
database: two points a bump on the 12.5 um mesh).

A ``make bumps`` called first rebuilt the top from synthesis, since the
partitions' views had changed under it (runs slice-11 and walker-14); it
was stopped in the tree step after 30 minutes, having replaced this run's
synthesis, floorplan, placement and tree results (the routed and final
results are this run's). Signoff's ``synth`` file is therefore the top's
netlist synthesised on the new views, which its equivalence and RTL
checks compared.

Signoff, full run with ``--record``, eight cores, 30.4 minutes (DRC the
last):

.. code-block:: text

   FAIL  slack        34 of 38 items passed
           fail pending/setup/func/SS: nothing fails under the pending row rmu_top:slack:setup/func/SS: remove the row
           fail pending/output_hold/*: nothing fails under the pending row rmu_top:slack:output_hold/*: remove the row
           fail hold/func/FF: -0.005967 ns (at least 0), u_egress.done_slot[13]$_DFF_P_/QN to u_egress.g_lane[1].u_queue.g_entry[15].data[75]$_DFF_P_/SI; 15 of 24985 endpoints miss, by 0.03107 ns in all
           fail hold/shift/FF: -0.005967 ns ... 15 of 24984 endpoints miss
   FAIL  clocks       13 of 15 items passed
           fail pending/port_skew/*: nothing fails under the pending row rmu_top:clocks:port_skew/*: remove the row
           fail pending/slew/*/TT: nothing fails under the pending row rmu_top:clocks:slew/*/TT: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 90 pins over; worst u_slice0/scan_in[0] 0.262 ns (at most 0.09), wire54587/A 0.2537 ns (at most 0.09)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.1566 % (at most 2), 29.1 mV at u_slice1 (200.88, 52.833)
           fail drop/VSS: 3.7826 % (at most 2), 26.5 mV at u_slice0 (200.88, 206.423)
   PASS  drc, lvs, routing, gatesim (24 of 24), power, equiv, rtl, mutants, structure, crossings, sdc, goals ...
   SIGNOFF FAIL rmu_top (not signed off): 25 passed; failed: slack, clocks; open: ir, electrical
   figures: die_area_um2=1.4752e+05 core_area_um2=1.4617e+05 cell_area_um2=9360.1 power_mw=275.26
            setup_slack_ns=7e-05 hold_slack_ns=-0.005967

=============================  ==================  ==================
figure (signoff)               top-12              top-14
=============================  ==================  ==================
setup at SS                    -9.9 ps             +0.1 ps
hold at FF                     -27.5 ps, 540 ends  -6.0 ps, 15 ends
hold at TT, shift at SS        miss                met
output hold (req_credit[1])    -5.5 ps             met
port-register skew             126 ps (SS)         within 50 ps
clock pins over 60 ps at TT    7                   0
data pins over 90 ps at SS     311                 90
IR drop VDD / VSS              3.19% / 5.15% (*)   4.16% / 3.78%
die area                       147,934 um2         147,516 um2
=============================  ==================  ==================

(*) run gatesim-2 on top-12's layout, with the partitions counted from
their views (57 mW); signoff now counts each partition with its own run's
power (275 mW in all), so the drop now sits at the partitions' supply
pins.

Own checks on this run's final database with its signoff parasitics: cell
mix passes (SLVT 5.0% of 57,826 cells, hold buffers 4.72% of cell area,
6,054 cells); all 32 chains shift 3,856 cycles unchanged; the widest
channel is 11.90 um (pass); placed cells over all levels 145,584 against the plan of
145,000 (pass); clock slew fails on two pins (worst 72.7 ps at SS at
``clock_port_buffer48150/A``, the clock port's own buffer); IR over the levels fails (VDD 4.75%,
VSS 4.42% against 3% a rail). Flat timing (run flat-3) fails by
7.5 ps of setup and 6.0 ps of hold. ECO margin counts for B0: 49
endpoints under 5 ps of hold slack at FF and 286 data nets between 70 and
90 ps at SS (859 and 514 in run top-12).

What is left at the top, by cause: the 15 hold endpoints are egress queue
scan inputs fed across clock-gate branches by the serpentine chain, for a
repair after detailed routing (the partitions' routing ECO, not yet on at
the top); the slew misses are the buffers removed by setup repair and the
ports in the channel and on the north edge (the flow now keeps those
buffers); the IR drop needs a stronger grid into the partitions' pins.

Where the IR drop lies (read from signoff's VDD voltage map of this run):
the left column's slices drop 4.16% (``u_slice1``) and 4.14%
(``u_slice0``), the right column's 1.25% and 1.18%, the walker 1.29%, the
register files 1.41% and the top's own cells 1.10%. The top's grid meets
each slice through about the same number of vias (VDD: 252 on M6, 120 on
M7, 96 on M8 in the left column; 270, 120 and 104 in the right), so the
via count does not explain the difference; it was not traced further.
