top-4: the walker off the east edge
===================================

The walker now stands 6 um in from the east edge over a strip of rows that
takes the page-table port buffers. Against top-3, on the same RTL and
partition views:

===========================  ============  ============
figure                       top-3         top-4
===========================  ============  ============
global route overflow        68,200        309
setup WNS (SS)               -2.2 ps       -4.7 ps
setup TNS                    -3.6 ps       -7.9 ps
top cells (partitions out)   47,883        47,407
logic cells in the channels  9             12
===========================  ============  ============

.. code-block:: text

   Total          6726996       1086659           16.15%             7 /  3 / 309
   u_slice0/scan_in[3] (rmu_slice)       814.19  819.47   -5.28 (VIOLATED)
   u_slice1/scan_in[2] (rmu_slice)       846.82  847.59   -0.77 (VIOLATED)

The only failing endpoints are two scan inputs of the slices, timed at the
functional clock with scan_en free. They run from the south ports in the
middle channel to the slices' pins on the spine; in both sign-off modes they
are either held by case analysis or timed at 5 ns.

Still open: 12 logic cells in the channels (tie cells and OR gates at the
north end of the east channel, two AND gates and one egress flop at its
edges, and the first stage of the reset synchroniser beside ``rst_n`` in the
middle channel), and the outline, which is 487 x 241 um (2.0:1) with the
partitions of the current RTL. A partition height of about 93 um, in place
of 98, would give 2.2:1 (about 507 x 231 um); it was not run.

All figures are at placement, with ideal clocks, estimated wires and
partition views written from placed (not routed) partitions.
