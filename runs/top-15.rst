top-15: the top on the final partitions, with its own grid over them, open channel mouths and the routing ECO
=============================================================================================================

``make flow-rmu_top-final``, eight cores, from synthesis, on the final
layouts and views of runs slice-11 and walker-14, at commits 8f1c07a to
4d0d13a (the routing stage from the last). Against run top-14:

* the partitions get M7 grids of their own at 5.4 um, with a VSS and a VDD
  strap on either side of each partition's centre, where signoff's IR
  solver joins the partition's current, and the M8/M9 mesh is at 4 um in
  place of 12.5 um (probe ir-probe-1); signoff's feed points written
  again from the new grid (1,100 VDD and 880 VSS points);
* the bottom 5.4 um of each channel is open for the port buffers, and the
  clock port's buffer drives a second one at the channel's north end
  (``flow/rmu_top/macros.tcl``, ``channels.tcl``, ``post_cts.tcl``);
* setup repair keeps slew repair's buffers (``SKIP_BUFFER_REMOVAL = 1``);
* the routing ECO in the router's session, as in the partitions
  (``FLOW_ROUTE_ECO``);
* the incremental global routes after repair go on with a small overflow
  (``flow/rmu_top/route``).

The first start was stopped in placement to take the 4 um mesh, and the
second stopped in global routing: the repair on the global routes added
820 slew buffers and 1,060 hold buffers, and the incremental global route
after it found two GCells of the spine east of the middle channel over by
one track each, on which the flow stops (GRT-0116). The third start reran
the routing stage only.

Floorplan, placement and tree
-----------------------------

Floorplan 1.3 minutes, placement 18.7, tree 10.1. The own floorplan check
passes on the placed top (its rule for the walker's corner was corrected
to the 16 um east strip, and seen to fail with the walker 10 um further
west); the channels beside the slice columns hold no logic, and the
mouths hold only buffers.

.. code-block:: text

   [INFO FLW-0917] 514 cells moved out of the channels and partitions.      (placement)
   [INFO FLW-0931] Clock trunk: A 2, BW 2, BE 1, W 184, SW 1043, SE 770, E 1267 sinks.
   [INFO FLW-0920] Clock drivers added at 5 macro clock pins and at the clock port.
   [INFO FLW-0933] Clock port relay added at 101.4 um.
   [INFO FLW-0938] Clock groups after round 1 at SS: SW 538.4, SE 535.3, E 541.1, W 536.6,
                   u_slice0 531.2, u_slice1 531.3, u_slice2 528.2, u_slice3 548.8, u_walker 536.8 ps
   [INFO FLW-0939] Clock balance: 21 delay buffers.
   [INFO RSZ-0038] Inserted 375 buffers in 390 nets.                         (data slew after the tree)
   [INFO RSZ-0032] Inserted 5415 hold buffers.                               (5,270 in top-14)

The relay's message shares its number, FLW-0933, with the clock groups'
message; left as it is, since a change to the top's scripts would build
the top again.

Global routing
--------------

No overflow on the first global route (10.81% of the resources used,
801,999 um). The repair on the global routes:

.. code-block:: text

   [INFO RSZ-0034] Found 795 slew violations.
   [INFO RSZ-0038] Inserted 820 buffers in 737 nets.
   [INFO RSZ-0094] Found 276 endpoints with setup violations.
       final | ... | -188.533 | -42239.8 | -1323.9 | 16 | u_slice1/scan_in[0]
   [INFO RSZ-0046] Found 1418 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1060 hold buffers.

After it, seven GCells of the spine (x 303 to 325 um, y 119 to 134 um)
are over by one track each (the congestion report of the last incremental
route), which the run carried into detailed routing.

Detailed routing
----------------

From scratch in its own session, eight cores, 184 minutes (11,051 s;
run top-14: 110.7), violations after each pass:

.. code-block:: text

   29150, 5609, 4659, 548, 230, 142, 53, 14, 9, 9, 3, 3, 0

The routing ECO in the router's session then read the routed top on its
own extraction, one corner at a time:

.. code-block:: text

   ECO before, slow: setup -137.5 ps, hold 19.3 ps
   ECO before, fast: setup 66.1 ps, hold -0.5 ps
   ECO before, typical: setup -0.9 ps, hold 9.3 ps
   [INFO RSZ-0034] Found 124 slew violations.
   [INFO RSZ-0038] Inserted 53 buffers in 123 nets.
   ECO slew: scan_out[15] at 129.5 ps gets eco_slew_buffer_1 at (450.9, 51.4)   (109 in all, 20 on scan ports)
   ECO clock, round 2: clkbuf_4_5_0_u_staging.g_entry[10].u_gate.gated_clk/A at 61.2 ps, ... to BUFx24_ASAP7_75t_L
   repair_timing -setup: final ... -123.370 ... 10 | u_slice1/scan_in[0]
   [INFO RSZ-0032] Inserted 14 hold buffers.          (hold +5.0 ps after it, the ECO's margin)
   ECO: 200 new or resized cells, 109 slew buffers by the extraction, 3 clock buffers upsized

Setup at SS misses by 123 ps on ten partition scan inputs
(``u_slice1/scan_in[0]`` the worst), where run top-14 met setup with
0.1 ps at signoff. Cause, by reading the change: the scan ports of the
west slices' chains stand in the middle channel's south mouth, and their
port buffers now stay there (the mouth is open to buffers), so a port
buffer drives the 100 um of blocked channel and the spine to the slice's
scan input on its own. In run top-14 the port, timed with its strong
driving cell, drove that wire, and its buffer stood at the channel's north
end. The opening is right for the clock port, whose buffer is a BUFx12
followed by the relay, and wrong for the data ports: the next run keeps
the mouth for the clock port's buffer only, or sizes the port buffers
there for the wire.

The run was stopped in the ECO's own detailed routing, before the final stage
and signoff; ``5_2_eco_before.odb`` in the build holds the routed top
before the ECO. No signoff figure comes from this run: the top's last
complete signoff is run top-14's.
