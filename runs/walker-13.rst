walker-13: the walker at 54% routed again with the ECO's extraction apart
==========================================================================

As run walker-12 (scan chains by clock gate, 36 gate changes, 2,356 hold
buffers in the tree step), with the routing ECO's extraction in a session
of its own. Eight cores; routing 77.4 minutes (114.6 in walker-12), final
1.7 minutes. The ECO found nothing to mend.

Signoff, the full run with ``--record``, eight cores, seven minutes:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 3 pins over; worst ptw_req_line[11] 0.1093 ns (at most 0.09), input335/A 0.09357 ns (at most 0.09)
   FAIL  slack        36 of 38 items passed
           fail pending/setup/func/SS: nothing fails under the pending row rmu_walker:slack:setup/func/SS: remove the row
           fail pending/hold/*/FF: nothing fails under the pending row rmu_walker:slack:hold/*/FF: remove the row
   SIGNOFF FAIL rmu_walker (not signed off): 26 passed; failed: slack, electrical

Slack passes at every corner and mode (the two failures are pending rows
of run walker-10 that now match nothing, and were removed). Routing, DRC
and LVS pass. Data slew misses on two port nets: the output
``ptw_req_line[11]`` (109.3 ps at SS) and the input buffer ``input335``
(93.6 ps). The core is 5.7 um wider than in run walker-9, whose layout
passed the electrical check, so these port nets are longer; the routing
ECO's slew repair on its own extraction did not act on them, and the cause
was not found in this session. The miss is listed.

==================  ================  ================
figure              walker-11 (w-9)   walker-13
==================  ================  ================
die area            8,920 um2         9,490 um2
utilization         57.5%             53.3%
hold buffers        8.38%             5.05%
setup at SS         -3.7 ps           +37.2 ps
hold at FF          -1.0 ps           +5.2 ps
data slew at SS     pass              3 pins over 90 ps
IR drop             0.43%             0.43%
power               20.2 mW           20.2 mW
==================  ================  ================

Own checks with this run's parasitics: clock slew passes (52.8 ps), all
four chains shift 3,676 cycles unchanged, cell mix passes (SLVT 8.6%, hold
buffers 5.05%, utilization 53.3%). ECO margin counts for B0: 0 endpoints
under 5 ps of hold slack at FF, 101 data nets between 70 and 90 ps at SS.

Why the routing ECO left the two port nets (read in the next session)
----------------------------------------------------------------------

A scratch session on this run's final database (one core, the slow
Liberty, the flow's SDC and the final SPEF) read the slews three ways:

.. code-block:: text

   spef ptw_req_line[11] slew 99.635002     (report_check_types: 109.34)
   spef input335/A slew 93.574379
   est ptw_req_line[11] slew 63.438080      (estimate_parasitics -placement)
   est input335/A slew 39.004471
   [INFO RSZ-0034] Found 8 slew violations.   ... 0 resized, 0 buffers

The output buffer ``place3383`` (BUFx4) stands at y = 60.5 um and its port
at y = 28.5 um on the east edge, 32 um away. The extraction gives the net
109 ps, the placement estimate 63 ps, and the route stage's session has no
estimate at all (EST-0027: wire-load models), so ``repair_design`` counts
the nets as violations on the SPEF and then sizes its buffering against
estimated wires under the limit: nothing changes. A repair on a routed
level has to place its buffers by the extracted slew, for example one
buffer half-way along each net over the limit (``insert_buffer -location``),
and upsize where that is not enough. Not changed in this session: the
route stage is an input of the top's run top-14, which was under way.
