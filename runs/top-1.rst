top-1: first placement of the top
=================================

The top was synthesised with the two partitions as black boxes and placed
against their timing views, written from the placed partitions (the
abstract comes from placement until routed partitions exist, so its clock
latency and wires are estimates).

Three findings decided the next runs.

Size. The top's own logic came out at 35,930 cells and 11,466 flops, against
the plan's 13,000 cells. The four chains of the top's own flops then hold
about 2,870 flops each:

.. code-block:: text

   [WARNING FLW-0908] Chain 20 has 2867 flops, over 1000.
   [INFO FLW-0909] Stitched 11466 scan flops into 4 chains.

Four chains of at most 1,000 flops cannot hold them. This is a contract
question (more scan ports at the top, or less state), and was reported; the
flow still builds four chains and the floorplan check fails on them.

Scan enable. The flow first joined every scan flop's SE to the scan_en port
as one net, before placement. At the slice (3,089 flops) that cost nothing
visible. At the top, the first pass of the timing-driven placer's repair
had not ended after 20 minutes, deep in OpenSTA's Elmore reduction, and the
run was stopped. The enable is now connected after global placement, as a
tree of BUFx4 built by location along the chains (32 loads a buffer). With
it, the whole global placement of the top took 12.8 minutes on 8 threads.

Enable budget. After placement, setup repair stopped on scan enable paths:

.. code-block:: text

   [INFO RSZ-0094] Found 8571 endpoints with setup violations.
     880* | ... | -172.887 | -20104.9 | -402699.0 | 8571 | u_replay.wr_slot\[0\]$_DFF_P_/SE

The flow's SDC gave scan_en the 500 ps of a south port, which left 470 ps
for a tree that spans the whole 500 um die. scan_en and test_mode are
static in functional mode and held by case analysis in both sign-off modes,
so the flow now times them from the clock edge at every level.
