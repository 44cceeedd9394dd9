walker-12: the walker at 54%, scan chains by clock gate
========================================================

The walker was built again from synthesis with a core 93.64 um wide (54%
for the routed cells and macros of run walker-9), scan chains stitched
clock gate by clock gate, the tree built to 50 ps, all three corners in
the flow's sessions and the ECO in the router's session. Eight cores;
stage times synthesis 1.3, floorplan 1.7, placement 8.4, tree 1.4, routing
114.6, final 2.6 minutes.

Scan chains and hold
--------------------

In run walker-9, 1,290 of the 1,294 scan inputs that had hold buffers were
fed from a flop under another clock gate, and of the pairs under one gate
only 4 of 1,296 needed a buffer (a count on its final database). The
chains now take the 37 gates' flops one gate after another, each in a
serpentine, and change gate 36 times in all (19, 11, 6 and 0 in the four
chains):

.. code-block:: text

   [INFO FLW-0909] Stitched 3641 scan flops under 37 clock gates into 4 chains.
   [INFO RSZ-0046] Found 853 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2356 hold buffers.

The price is wire: the scan nets' half-perimeter rose from 17.1 to 28.1 mm
(all nets 139.7 to 152.3 mm), and detailed routing took longer (violations
after each pass 11,297, 2,724, 2,553, 272, 71, 17, 15, 14, 14, 0).

=====================  ============  ============
figure                 walker-9      walker-12
=====================  ============  ============
core width             87.91 um      93.64 um
die area               8,920 um2     9,491 um2
utilization            57.5%         53.3%
placed cells           24,489        23,139
hold buffers           4,048 (8.38%) 2,391 (5.05%)
setup at SS (ECO)      -3.7 (signoff) +36.0 (own extraction)
hold at FF (ECO)       -1.0 (signoff) +5.2 (own extraction)
=====================  ============  ============

The ECO found nothing to mend (0 cells changed). Its extraction in the
router's session dropped the router's patches, as in run slice-9, so this
layout was not signed off; the routing is to run again with the ECO's
extraction in a session of its own. The own cell-mix check passes (SLVT
8.6%, hold buffers 5.05%, utilization 53.3%).
