top-13: the top on the partitions at 52% and 54%, stopped in global routing
==========================================================================

The top was built from synthesis on the views of runs slice-9 and walker-12
with the changes of this run: scan chains taken clock gate by clock gate,
the tree built to 50 ps, all three corners in the flow's sessions, the
AXI ports' hold budgets on ``core_clk``, setup repaired 10 ps past zero,
and a new step after the tree (``post_cts.tcl``, ``clock_balance.tcl``):
own BUFx12 drivers at the register files' clock pins, delay stages that
balance the taps and partitions, and data slew repair. The grid has the
M8 and M9 mesh at 12.5 um and its own straps over the register files.
Eight cores.

Outline: core 572.29 x 255.42 um, die 573.91 x 257.04 um (147,516 um2),
inside the specification's goal of 148,000 um2.

The tree step
-------------

.. code-block:: text

   [INFO FLW-0931] Clock trunk: A 2, BW 2, BE 1, W 178, SW 1058, SE 749, E 1279 sinks.
   [INFO FLW-0932] Clock drivers added at 4 register file clock pins.
   [INFO FLW-0938] Clock groups before at SS: SW 452.8, SE 474.1, E 477.8, W 440.3, u_slice0 518.8, u_slice1 519.1, u_slice2 393.4, u_slice3 414.0, u_walker 524.9 ps
   [INFO FLW-0938] Clock groups after round 1 at SS: SW 525.3, SE 521.8, E 525.6, W 536.8, u_slice0 517.9, u_slice1 518.2, u_slice2 514.9, u_slice3 534.9, u_walker 523.1 ps
   [INFO FLW-0939] Clock balance: 21 delay buffers.
   [INFO RSZ-0034] Found 394 slew violations.
   [INFO RSZ-0038] Inserted 401 buffers in 375 nets.
   [INFO RSZ-0032] Inserted 934 hold buffers.

=============================  ===================  ==================
after the tree step            top-12               top-13
=============================  ===================  ==================
clock groups' mean latency     376.1 to 512.9 ps    514.9 to 536.8 ps
spread of the groups (SS)      136.8 ps             21.9 ps
hold buffers                   6,044                934
setup after repair             -27.8 ps             +10.2 ps
=============================  ===================  ==================

Top-12's groups were measured on its tree database with the balance
script's own report, before any stage was added.

The balance brought the nine groups within 21.9 ps of each other in one
round, and the hold buffers of the tree step fell from 6,044 to 934.

Global routing
--------------

Global routing did not converge. Its congestion reports give 10,441
overflow at the 5th extra pass, 497 at the 15th and 400 at the 25th,
almost all of it horizontal in the spine at x 300 to 350 um and y 100 to
150 um, over the egress queues. The nets there are the queues' data, their
entries' gated clocks and scan nets. Run top-12, with the same floorplan
and its chains in one serpentine over the level, routed with no overflow.

The chains were taken clock gate by clock gate (12 chains, 68 gates, 67
changes of gate). Each entry of the two egress queues has a gate whose
flops span the whole queue, so every entry's part of a chain runs across
the queue, once for each of the 32 entries, where one serpentine crossed
it once. The run was stopped in its 27th extra pass. The top's chains are
now one serpentine again (``RMU_SCAN_GATE_ORDER = 0``); the partitions
keep the order by gate, which cut the walker's hold buffers by 41% (run
walker-12).

Not run: detailed routing, the final stage and signoff on this layout. The
top's IR drop with the new grid, the port-register skew after the balance
and the routed slew therefore have no figure yet.
