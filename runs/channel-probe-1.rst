channel-probe-1: the east slices' scan nets with their buffers rebuilt
=====================================================================

A design probe, not a check: ``scripts/probes/channel_buffers.tcl`` in an
ORFS ``run`` session on the final database of run top-16 (four cores). It
removes the single-fanout buffers of the 16 chain nets between the scan
ports 8 to 15 in the middle channel and the partition pins of ``u_slice2``
and ``u_slice3`` (124 buffers, about eight a net), removes the fill,
buffers the nets again with ``repair_design`` and ``repair_timing``, takes
the channel blockages away and legalises (cells over the partitions still
moved out by ``channels.tcl``). Both readings use placement parasitics, so
they compare the two states with each other, not with signoff (which read
-20.8 ps on the routed layout).

.. code-block:: text

   PROBE before: worst setup at u_slice2/3 scan inputs -106.7 ps, worst scan_out slew 188.5 ps (8 of 8 over 90 ps), 124 chain buffers, 2 in the channel
   PROBE: 124 chain buffers removed
   [INFO RSZ-0038] Inserted 50 buffers in 80 nets.
   [INFO RSZ-0059] Removed 124 buffers.                                 (repair_timing, although given -skip_buffer_removal)
   [INFO RSZ-0051] Resized 69 instances: 11 up, 0 up match, 0 down, 58 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.            (the AXI fault_held registers, -7.8 ps on these estimates)
   [INFO FLW-0917] 39 cells moved out of the channels and partitions.
   PROBE after: worst setup at u_slice2/3 scan inputs 49.6 ps, worst scan_out slew 249.1 ps (8 of 8 over 90 ps), 40 chain buffers, 0 in the channel

Which 124 buffers setup repair removed was not read; they may include
buffers of these nets, so the after figure is that of both repairs
together. What it shows: the stacked buffers are the setup cause. Rebuilt with 40
buffers in place of 124, the east slices' scan inputs gain 156 ps on the
same estimates. It does not show the slew fix: ``repair_design`` put no
buffer in the channel for the scan outputs, whose port nets then read up
to 249 ps. The next top run needs both: no stacks on the nets through the
channels, and buffers placed along them inside the channels (or the
ports moved out of the channels' mouths), judged at global routing.

Three earlier starts of the probe failed and are not figures:
``remove_buffers`` given one list removed every buffer of the design
(24,329), and was stopped; given the list spread out, legalisation then
failed on the final layout's fill (DPL-0036); removing the fill before the
buffers left the parasitics state inconsistent (EST-0104).
