slice-12: the slice of the mended RTL, and a routing ECO that lost setup
========================================================================

The first flow of the slice with the five-entry lookup queue (RTL commit
1f3d4b6), flow scripts as in run slice-11. Stage times on four cores,
beside the walker's flow on eight and the bench runs: synthesis 1.8,
floorplan 2.5, placement 11.4, tree 2.4, routing 76.4 and final 3.1
minutes. Utilization at placement is 52.0% (the floorplan check allows 46
to 52%), 52.8% routed (cell mix, 52 +/- 1).

Signoff, the full run with ``--record`` on three cores (24 minutes):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 250 s
           fail setup/func/SS: -0.004331 ns (at least 0), u_queue.ring_valid[0]$_SDFF_PN0_/QN to u_table.g_entry[3].count[4]$_SDFF_PN0_/D; 4 of 5508 endpoints miss, by 0.00665 ns in all
   figures: ... die_area_um2=15753 ... cell_area_um2=2416.1 ... power_mw=55.472 ... setup_slack_ns=-0.004331 hold_slack_ns=0.006664
   SIGNOFF FAIL rmu_slice (not signed off): 27 passed; failed: slack

Every other check passed, the own checks too (cell mix: SLVT 7.0%, hold
buffers 1.94%; clock slew 55.3 ps; scan shift 4 of 4 chains).

Cause
-----

The routing ECO read setup at SS on its extraction before and after its
changes:

.. code-block:: text

   ECO before, slow: setup 4.8 ps, hold 22.0 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   ECO slew: net9165 at 90.0 ps gets eco_slew_buffer_4 at (91.4, 21.9)
   ECO slew: net9166 at 86.2 ps gets eco_slew_buffer_5 at (92.1, 16.6)
   ECO: 16 new or resized cells, 5 slew buffers by the extraction, 5 clock buffers upsized, 0 added at macro clock pins
   ECO after, slow: setup -4.3 ps, hold 23.2 ps

The worst path at signoff runs from the queue's ring valid bits through
two of the ECO's slew buffers (BUFx4, 41.9 and 46.6 ps, with 8 and 10
loads) into the search table's count update. The session read the
extraction only, so the nets that the ECO made had no parasitics, and its
setup repair timed them on wire-load models: it read +5.0 ps after three
resizes, and the routed result read -4.3 ps. The deeper queue had left
this path with 4.8 ps before the ECO (run slice-11 met setup by 26.3 ps).

Fix
---

The routing ECO now makes placement estimates and reads the extraction
again over them, as the B0 round and the top's closure ECO do, so that
only the nets that it adds or changes are estimated (commit of
``flow/scripts/post_routing_eco.tcl`` after this run). Its input changed
for every level, so the slice and the walker were routed again (runs
slice-13 and walker-15); the walker's first route of the mended RTL was
stopped unfinished for it. The slice's B0 round on this layout ran and was
not signed off.
