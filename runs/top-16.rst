top-16: the top with the west slices' scan ports in the west strip and the channel mouths for the clock only
==========================================================================================================

``make flow-rmu_top-final``, from the floorplan (synthesis as in run
top-15), on the final layouts and views of runs slice-11 and walker-14, at
commit f12b86c. Against run top-15:

* the west slices' scan chains (0 to 7) have their ports at the east end of
  the west strip's south edge, and the east slices' (8 to 15) in the
  middle channel; before, they were one channel further east each, so
  that the scan inputs ran up a blocked channel and 120 to 160 um along
  the spine (``flow/rmu_top/pins.tcl``);
* the channels' south mouths keep the clock port's buffer only
  (``channels.tcl``); in run top-15 every buffer could stay there, and the
  data ports' buffers drove the blocked channel on their own;
* the routing stage runs on twelve cores (``flow/flow.mk``).

Placement and tree
------------------

Floorplan 1.3 minutes, placement 17.0, tree 10.3. On the placed top, timed
with ideal clocks and placement parasitics (a probe session, functional
SDC), every partition scan input met setup: u_slice0 185 to 206 ps,
u_slice1 234 to 250 ps, u_slice2 104 to 139 ps, u_slice3 212 to 236 ps.
The u_slice2 path read, port to pin: the port drives 102 um of channel to
a buffer at its north end, then three buffers stacked within 1.5 um of
each other (moved there out of the channel before legalisation) and three
more stacked 30 um further north.

.. code-block:: text

   [INFO FLW-0917] 506 cells moved out of the channels and partitions.      (placement)
   [INFO FLW-0931] Clock trunk: A 2, BW 2, BE 1, W 181, SW 1057, SE 797, E 1229 sinks.
   [INFO FLW-0933] Clock port relay added at 101.4 um.
   [INFO FLW-0938] Clock groups after round 1 at SS: SW 540.5, SE 537.6, E 538.7, W 541.6,
                   u_slice0 532.4, u_slice1 532.4, u_slice2 553.0, u_slice3 549.2, u_walker 537.9 ps
   [INFO FLW-0939] Clock balance: 22 delay buffers.
   repair_timing after the tree: setup final +13.7 ps (10 ps margin), 86 cells resized
   [INFO RSZ-0032] Inserted 5254 hold buffers.                               (5,415 in top-15)

Global routing
--------------

No overflow on the first global route (10.62% of the resources used,
786,466 um), and none after the repairs on the global routes, which
wrote no congestion report (run top-15: seven GCells over by one track).

.. code-block:: text

   [INFO RSZ-0034] Found 724 slew violations.
   [INFO RSZ-0038] Inserted 703 buffers in 677 nets.
   repair_timing: final ... -12.908 ... 3 | u_slice2/scan_in[0]        (top-15: -188.5 ps, 16 endpoints)
   [INFO RSZ-0032] Inserted 626 hold buffers.                          (hold +8.0 ps, the margin)

Detailed routing and the routing ECO
------------------------------------

Detailed routing on twelve cores, 90.4 minutes (run top-15: 184 minutes
on eight): 25,086 violations after the first pass, then 4,696, 3,936,
214, 29, 2, 2 and 0. The routing ECO in the router's session then read:

.. code-block:: text

   ECO before, slow: setup -14.2 ps, hold 20.4 ps
   ECO before, fast: setup 196.9 ps, hold -0.5 ps
   ECO before, typical: setup 139.6 ps, hold 9.8 ps
   [INFO RSZ-0038] Inserted 44 buffers in 99 nets.                     (slew repair)
   85 slew buffers by the extraction (ECO slew: ...), 6 clock buffers upsized
   repair_timing -setup: final ... 6.940 ... 0 endpoints            (estimated wires)
   [INFO RSZ-0032] Inserted 26 hold buffers.
   ECO: 165 new or resized cells, 85 slew buffers by the extraction, 6 clock buffers upsized, 0 added at macro clock pins
   violations after each pass of its detailed routing: 2019, 104, 48, 10, 10, 0
   ECO after, slow: setup -36.3 ps, hold 20.6 ps
   ECO after, fast: setup 154.9 ps, hold 2.8 ps
   ECO after, typical: setup 87.1 ps, hold 10.7 ps

The routing stage took 157.6 minutes in all (the ECO 52.4 of them), the
final stage 8.5.

The setup miss after the ECO
----------------------------

A probe session on the ECO's routed database and its extraction
(functional SDC, slow corner) names the paths:

.. code-block:: text

   u_slice2/scan_in[2] (rmu_slice)      1390.6 1435.4  -44.8 (VIOLATED)
   u_slice2/scan_in[3] (rmu_slice)      1376.2 1417.5  -41.3 (VIOLATED)
   u_slice2/scan_in[0] (rmu_slice)      1364.8 1386.6  -21.8 (VIOLATED)
   u_slice3/scan_in[0] (rmu_slice)      1364.5 1377.5  -13.0 (VIOLATED)
   u_egress.g_lane[1].u_queue.out_hdr[114]$_SDFF_PN0_/D   ...     4.0 (MET)

   scan_in[10] (in)        16.5 fF  61.6 ps  51.0 ps     the port drives the channel
   wire54782/Y  BUFx2       2.7 fF  22.8 ps  50.1 ps
   wire54781/Y  BUFx2       3.1 fF  19.7 ps  32.9 ps
   wire54097/Y  BUFx12f     1.5 fF   8.4 ps  18.9 ps
   ... eleven buffers more, each on 1.0 to 5.5 fF, 15 to 22 ps each ...
   u_slice2/scan_in[2]                        1435.4 ps arrival, -44.8 ps slack

Cause: each of these inputs comes from a port in the middle channel
through 14 buffers, most of them on 1 to 2 fF, that is, stacked beside
each other at the channel's north end and in the spine: repair buffers
that the channel blockage pushed out of the channel (``channels.tcl``)
and that setup repair, which runs without buffer removal since run top-15,
leaves in place. About 200 ps of the path are such buffers. The ECO's
setup repair judges estimated wires and met the paths there; its
rerouting then left them 36 ps short on the extraction.

The slew over 90 ps at SS that the same session reads (34 pins, worst
``scan_out[15]`` at 227 ps: 13 scan output ports, ``irq``, 15 AXI
read-data and response ports and five repair buffer pins) has the same
kind of cause for the ports in the channels: the output nets run the
100 um of blocked channel from a buffer at its north end, since no buffer
may stand in the channel or, since this run, in its mouth. Hold at FF
read +4.4 ps there.

The fix that the causes point to, not built in this run: let buffers
stand in the channels on the nets that run along them (the own channel
check counts only logic there), and remove the stacked repair buffers of
such nets before they are repaired again.

Signoff
-------

``signoff run signoff/rmu_top.toml -j 8 --record``, 33.6 minutes (DRC the
last). The pending list was set beforehand from the own reading above:
rows for setup and data slew, and the rows of run top-14's hold and IR
misses removed.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.020798 ns (at least 0), scan_in[10] to u_slice2/scan_in[2]; 2 of 24986 endpoints miss, by 0.03811 ns in all [open: ...]
           hold/func/FF  +2.8 ps, u_egress.transport_payload[232] to u_egress.g_lane[1].u_queue.g_entry[0].data[3] (SI); setup/func/TT +100.5 ps
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 34 pins over; worst scan_out[15] 0.2271 ns (at most 0.09), scan_out[13] 0.2117 ns (at most 0.09) [open: ...]
           (TT 26 pins, FF 17 pins; shift the same)
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.4053 % (at most 2), 9.84 mV at eco_slew_buffer_7854862 (342.063, 154.44)
           drop/VSS: 1.4543 % (at most 2), 10.2 mV at u_slice2 (370.896, 206.423)
   PASS  clocks       13 of 13 items passed
           port_skew/func/SS/core_clk: 0.047222 ns (at most 0.05); slew/func/TT: 37.368 ps (at most 60)
   PASS  lock, size, structure, placement, crossings, design, equiv, coverage, grid, bench, parasitics, corners,
         macros, gatesim (24 of 24), power, lvs, rtl, exceptions, constrained, sdc, mutants, routing, drc, levels, goals
   SIGNOFF OPEN rmu_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: die_area_um2=1.4752e+05 core_area_um2=1.4617e+05 cell_area_um2=9363.1 power_mw=275.41
            setup_slack_ns=-0.020798 hold_slack_ns=0.002822

Signoff's extraction reads the setup miss smaller than the own reading
(-20.8 ps on two endpoints against -44.8 ps on four); the cause is the
same path.

Own checks on this layout with signoff's parasitics
(``scripts/targets/targets.mk``):

.. code-block:: text

   PASS  cell mix of rmu_top: SLVT 5.3% of 57788 cells (at most 25), hold buffers 4.60% of cell area, 5906 cells (under 8), utilization 56.5%
   FAIL  clock slew of rmu_top: worst 68.2 ps in func/slow at wire47731/A (at most 60 ps); 1 pin over in every mode and corner
   PASS  placed cells over all levels: 145546 (rmu_top 57788, rmu_slice 4 x 16151, rmu_walker 1 x 23154; 0 unplaced), planned 145000 +/- 10%
   PASS  top channels: widest 11.90 um between u_slice2 and u_walker (at most 12), 3 channels, 2 slice columns
   PASS  IR drop over the levels: top and partition together VDD 2.000%, VSS 2.091% (at most 3% a rail)

The pin over 60 ps is the input of ``wire47731``, a BUFx12f that slew
repair put on the clock net driven by ``load_slew47732`` (another repair
buffer), which also feeds ``u_slice3``'s balance buffer: about 80 um of
clock wire on one net. The clock port's own buffer, 72.7 ps in run top-14,
is no longer over.

=============================  ==================  ==================
figure (signoff)               top-14              top-16
=============================  ==================  ==================
verdict                        FAIL                OPEN
setup at SS                    +0.1 ps             -20.8 ps, 2 ends
hold at FF                     -6.0 ps, 15 ends    +2.8 ps
data pins over 90 ps at SS     90                  34
IR drop VDD / VSS              4.16% / 3.78%       1.41% / 1.45%
port-register skew at SS       within 50 ps        47.2 ps
own clock slew at SS           72.7 ps (2 pins)    68.2 ps (1 pin)
hold buffers, share of area    4.72%               4.60%
=============================  ==================  ==================
