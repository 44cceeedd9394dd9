top-22: the top of the mended RTL on the rebuilt partitions, to its clock tree
==============================================================================

``make flow-rmu_top-cts flow-rmu_top-report`` at commit 41e00f2, eight
cores, on the final views of runs slice-14 and walker-17 (which repeat
slice-13's and walker-16's), beside the walker's signoff on four. Stage
times: synthesis 2.4, floorplan 2.1, placement 39.0, tree 22.2 and the
placement report 2.9 minutes.

The stages repeat run top-21's: the tree stage's clock balance (21 delay
buffers), its slew repair and its repair of the port budgets on the built
tree,

.. code-block:: text

   [INFO FLW-0939] Clock balance: 21 delay buffers.
   [INFO RSZ-0038] Inserted 387 buffers in 376 nets.
   [INFO RSZ-0094] Found 104 endpoints with setup violations.
       final |       0 |     105 |        2 |      0 |     0 |    +0.0% |   12.079 |   -38811.9 |        0.0 |      0 | u_axi.fault_held\[28\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 4753 endpoints with hold violations.
       final |       0 |    5396 |            0 |    +0.5% |   8.000 |   0.000 | u_staging.g_entry[0].data[62]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5396 hold buffers.

that is, setup +12.1 ps at SS and hold at its 8 ps margin on placement
estimates after the tree. The placement report (``build/flow/rmu_top/place.json``,
before the tree): 48,141 cells, utilization 55.8%, 0 placement violations.

Routing is next, and from this run the top's routing stage ends with
detailed routing: the routing ECO in the router's session is left to the
closure ECO, which reads its own extraction, repairs data slew, clock
slew, setup and hold and routes every net again (``flow/flow.mk``, commit
54f59d8). With the routing ECO the stage had run past 5.5 hours on twelve
cores and was stopped twice in it (runs top-21-start-2 and
top-21-start-3: global routing with its repair about 40 minutes, detailed
routing 226.6). Whether the closure ECO then meets what the routing ECO
met before it is not yet known; signoff of the closed layout will show it.
