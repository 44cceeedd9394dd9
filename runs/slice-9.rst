slice-9: the slice at 52%, and the router-session ECO dropping the router's patches
===================================================================================

The slice was built again from synthesis with a core 156.49 um wide, which
gives the routed cells and macros of run slice-8 52% of the core, and with
the flow's changes of this run: scan chains stitched clock gate by clock
gate (the slice has one gate, so its chains are as before), the tree built
to 50 ps, all three corners in the flow's sessions, and the ECO in the
router's session (``post_routing_eco.tcl``). Four cores; stage times
synthesis 1.1, floorplan 1.6, placement 8.5, tree 1.3, routing 61.2
(detailed routing 15 minutes, then the ECO and its incremental routing),
final 2.3 minutes. The tree's repair added 630 hold buffers.

The ECO, on its own extraction:

.. code-block:: text

   ECO before, slow: setup 22.0 ps, hold 16.4 ps
   ECO before, fast: setup 145.9 ps, hold 2.6 ps
   ECO clock, round 1: clkbuf_leaf_111_clk_regs/A at 63.9 ps, clkbuf_4_2_0_clk_regs to BUFx12_ASAP7_75t_L
   ECO: 12 new or resized cells, 4 clock buffers upsized, 0 added at macro clock pins
   ECO after, slow: setup 21.5 ps, hold 20.8 ps
   ECO after, fast: setup 146.2 ps, hold 4.8 ps

Even built to 50 ps, four leaf buffer inputs read 56.7 to 63.9 ps on the
routed nets, and the ECO upsized their drivers.

Signoff (full run, four cores, 15 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        1 of 1 items passed
   FAIL  routing      5 of 17 items passed
           fail rules/Corner_Spacing/M3: 1155 in .../routing/violations.txt
           fail rules/Min_Area/M5: 180 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
   SIGNOFF FAIL rmu_slice (not signed off): 25 passed; failed: routing, drc, lvs, record

The ECO extracts parasitics in the router's session, before its repairs and
again after its incremental routing, and ``extract_parasitics`` drops the
router's patches from the database that it reads. The database written at
the end of the stage has none, so corner spacing and minimum area break on
M2 to M5 and the GDS misses two wires. The ECO now writes a copy of the
database and extracts it in a session of its own (``eco_extract.tcl``);
the route stage of both partitions is to run again with it.

==================  ===============  ===============
figure              slice-8          slice-9
==================  ===============  ===============
core width          160.16 um        156.49 um
die area            16,118 um2       15,753 um2
utilization         50.8%            52.0%
placed cells        16,163           16,151
hold buffers        631 (2.1%)       669 (2.1%)
setup at SS         +15.4 ps         +26.3 ps
hold at FF          +3.5 ps          +3.0 ps
IR drop             0.60%            0.64%
power               54.6 mW          54.6 mW
port-register skew  not recorded     11.5 ps
routing, drc, lvs   pass             fail (patches)
==================  ===============  ===============

The own cell-mix check passes (SLVT 8.7%, hold buffers 2.13%, utilization
52.0%). The own clock-slew and scan-shift scripts were not run on this
layout, which is to be routed again.
