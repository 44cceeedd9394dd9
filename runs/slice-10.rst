slice-10: the slice at 52% routed again with the ECO's extraction apart
=======================================================================

As run slice-9, with the routing ECO's extraction moved to a session of its
own (``flow/scripts/eco_extract.tcl``), so that the router's session never
calls ``extract_parasitics`` and the router's patches stay in the database
that the stage writes. The stage times were synthesis 1.0, floorplan 1.4,
placement 5.3, tree 1.2, routing 38.4 and final 2.2 minutes on four cores.
The ECO made the same changes as in run slice-9 (four clock buffers
upsized, 12 cells new or resized). A trial of the same route stage on a
copy of slice-9's tree database, made first, wrote a final database equal
byte for byte to this run's.

Signoff, the full run with ``--record``, then once more after the pending
rows of run slice-9 were removed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        1 of 1 items passed
   figures: die_area_um2=15753 core_area_um2=15338 power_mw=54.609 setup_slack_ns=0.026319 hold_slack_ns=0.002961

==================  ================  ================
figure              slice-9           slice-10
==================  ================  ================
routing             fail (1,664)      pass
drc                 fail              pass
lvs (gds/wires)     fail (2 wires)    pass
setup at SS         +26.3 ps          +26.3 ps
hold at FF          +3.0 ps           +3.0 ps
==================  ================  ================

The own checks on this layout, with the parasitics of its signoff run:
cell mix passes (SLVT 8.7%, hold buffers 2.13%, utilization 52.0%), clock
slew passes (worst 55.7 ps at a leaf buffer input at SS), and all four
chains shift 2,416 cycles unchanged. ECO margin counts for B0: 6 endpoints
under 5 ps of hold slack at FF, 7 data nets between 70 and 90 ps at SS.
