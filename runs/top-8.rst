top-8: the top with its clock trunk, stopped in global routing
==============================================================

The top was built from synthesis on the routed partitions' views with the
AXI clock made after the tree and the clock trunk laid by hand (run top-6),
on eight cores. Placement took 19.4 minutes, the tree step 15.2.

- Tree step, setup: 117 endpoints missed after the tree; repair left 88,
  worst -59.7 ps at ``u_slice0/scan_in[0]`` (the top's scan path into the
  slice's port).
- Tree step, hold: 6,777 endpoints under the 8 ps margin; repair inserted
  10,892 hold buffers (+1.0% of cell area) and met the margin. Part of this
  is the flow's view of the AXI registers, whose generated clock takes the
  slow corner's latency at the fast one when both are loaded.
- Global routing (70,733 instances, M2 to M7) did not converge. At its 20th
  pass the overflow stood at 9,826, of which 7,931 lay in the spine (7,735
  horizontal) and 1,813 over the walker, where the AXI ports come down on
  M7 and no horizontal layer of the top is free. After 30 passes the router
  took the non-default rules off clock nets and began again. A second try
  on four more cores, with 10 passes and congestion allowed, had reached the
  same point when both were stopped after about an hour.

==============================  ===========  ==========================
region                          overflow     at pass
==============================  ===========  ==========================
spine                           2,982        5
over the walker                 1,845        5
over the slices                 1,083        5
spine                           7,931        20
over the walker                 1,813        20
over the slices                 81           20
==============================  ===========  ==========================

The spine was widened from its first 40 um to 56 um, and the west strip
from 86 to 121 um to keep the outline at 2.2:1 (run top-9). The overflow
over the walker is left for a later run: the AXI ports need a route off
the walker that does not rely on horizontal tracks there.
