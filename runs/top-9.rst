top-9: the top with a 56 um spine, stopped in global routing
============================================================

As run top-8, with the spine widened from 40 to 56 um and the west strip
from 86 to 121 um (outline 2.2:1). Eight cores; placement 26.2 minutes,
the tree step 10.0.

- Tree step: setup left 90 endpoints, worst -66.3 ps at
  ``u_axi.fault_held[65]/D``; hold repair inserted 9,946 buffers (+0.9% of
  cell area) for 5,949 endpoints under the 8 ps margin.
- Global routing: the spine no longer overflowed (1 at the 20th pass,
  against 7,931 in run top-8). The total fell from 2,815 at the 5th pass to
  1,451 at the 20th, all of it at x 520 to 580 um above y 157 um: beside the
  walker in the 6 um east strip and over its north-east corner (vertical
  830, horizontal 550 at the 20th pass). The nets named there are mostly
  ``ptw_rsp_data`` (434 of the first three named per cell) and the AXI
  ports (about 800). After 30 passes the router took the non-default rules
  off clock nets and began again, and overflow rose to 4,112 at its 25th
  report; the run was stopped there, after 15 minutes of global routing.

The placement picture (doc/images/rmu_top_place.png) shows the top's logic
gathered in the spine, densest at the middle channel and beside the walker,
with the west strip and the rows south of the walker nearly empty.

The east strip is set to 16 um for the next run; that change has not been
through global routing.
