b0-10: the top's B0 round on top-18, routed, SIGNOFF FAIL
=========================================================

``make b0-rmu_top``, twelve cores, alone on the machine, on the final
layout of run top-18, with the B0 partitions of runs b0-8 (slice) and b0-7
(walker), whose stages stayed up to date. Two starts of the round; the
second gave the top's first B0 database, and its GDS and signoff run
followed a fix of the GDS step.

First start: only the changed nets re-routed
--------------------------------------------

The scripts of run b0-9's second start (commit 9e16109). The round read
and changed the layout as in b0-9 (423 cells, 845 nets to route again),
and then the detailed router stopped three times on pins of nets that the
round had not touched, each about 16 minutes into its first pass:

.. code-block:: text

   Completing 90% with 4942 violations.
   [ERROR DRT-1231] Pin u_egress.g_lane\[0\].u_queue.g_entry\[6\].data\[29\]$_DFF_P_/SE does not have access point
   B0: scan_enable_0_194 loses its wires after DRT-1231 on u_egress.g_lane\[0\].u_queue.g_entry\[6\].data\[29\]$_DFF_P_/SE
   Completing 90% with 9880 violations.
   [ERROR DRT-1231] Pin u_staging.g_entry\[2\].data\[48\]$_DFF_P_/SE does not have access point
   B0: net46681 loses its wires after DRT-1231 on u_staging.g_entry\[2\].data\[48\]$_DFF_P_/SE
   Completing 20% with 10705 violations.   (the router's third start, stopped here)

Each restart of the router carried the violations of the one before (4,942, then 9,880,
then 10,482 at 10% of the third), so the handler's four restarts would not
have converged within the session. The round was stopped. The A0 closure
ECO met the same stops with the wires of its changed nets alone taken off
(run top-17) and none once every wire was (run top-18).

Second start: every signal net routed again
-------------------------------------------

Commit 060c02c. The top's round takes ``eco/rmu_top/route_setup.tcl`` as
its global routing set-up (``FASTROUTE_TCL``): the platform's layer
settings, then every signal net that is not a clock net loses its wires, so
that the detailed router routes them from their guides and the frozen
tree keeps its wires. The round's sessions, and only they, also time the
walker's input ports ``ptw_rsp_*`` and ``ptw_req_ready`` with their hold
budget 10 ps earlier (``B0_PORT_HOLD_MARGIN``), for the 9.2 ps by which the
walker's timing view reads input hold better than flat timing at FF (run
handoff-4). The partitions' stages are unchanged.

.. code-block:: text

   B0 before, fast: setup 200.7 ps, hold -1.8 ps
   B0 before: 14 hold endpoints under 0, 300 data nets over 70 ps, worst data slew 87.1 ps
   B0: 56647 signal nets lose their wires to be routed again; 1820 clock nets keep theirs
   ECO slew: ... (377 nets over 68.6 ps on the A0 extraction, one BUFx4 half-way each)
   [INFO RSZ-0051] Resized 16 instances: 7 up, 0 up match, 0 down, 9 VT   (setup +2.0 ps, slow)
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.                            (hold +1.0 ps, fast)
   B0: 451 new, resized or moved cells, 57084 nets to route again
   violations after each pass: 24712, 3566, 2460, 158, 40, 16, 14, 14, 0   (130.8 min)
   B0 routed, fast: setup 199.5 ps, hold -1.0 ps
   B0 routed: 4 hold endpoints under 0, 69 data nets over 70 ps, worst data slew 101.5 ps
   B0 touch-up: 98 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 3.2 ps, hold 14.8 ps
   B0 after, fast: setup 199.5 ps, hold -1.0 ps
   B0 after: 4 hold endpoints under 0, 16 data nets over 70 ps, worst data slew 89.5 ps
   PASS  ECO changes of rmu_top: 522 of 57802 instances changed, 0.90% (at most 3%): 437 added, 0 removed, 85 resized, 0 moved

Stage times: round 136.4 minutes (routing 130.8), touch-up 2.2, final 7.4.
The hold margin on the walker's ports added 28 hold buffers over run
b0-9's 32 (60 in all; the round's repair names ``u_walker/ptw_rsp_data[45]``
and ``[491]`` among its endpoints).

A first signoff start on this database failed LVS: 67,092 cells "not at
their place in the GDS". The GDS step's KLayout session had no LEF of the
R and SL cells (163 "Macro not found in LEF file" warnings), since the B0
setting of ``ADDITIONAL_LEFS`` for the top replaces what the platform adds
to it with ``+=``; KLayout made empty stand-ins and placed every mirrored
one a row (0.27 um) off. ``eco/b0.mk`` now gives the top's GDS step those
LEFs (commit d1b9e1d); only the final stage ran again (7.4 minutes, no
warning), with the change count after it, and the first signoff start
was stopped.

The final layout (``flow/scripts/image.tcl`` on the B0 database, run from
the checkout after the run; A0's outline, partitions and channels, the
spine routed again):

.. image:: ../doc/images/rmu_top_b0_final.png

Signoff
-------

``signoff run signoff/rmu_top_b0.toml -j 8 --record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 74 pins over; worst _45815_/B 0.08952 ns (at most 0.07), _46520_/A 0.08951 ns (at most 0.07)
           fail slew/func/TT: 5 pins over; worst _45815_/B 0.07047 ns (at most 0.07), _46520_/A 0.07045 ns (at most 0.07)
   FAIL  slack        33 of 36 items passed
           fail output_setup/func/SS: -0.002945 ns (at least 0), u_slice2/scan_out[3] to scan_out[11]; 1 of 360 endpoints miss
           fail hold/func/FF: -0.000959 ns (at least 0), u_egress.transport_slot[6]$_DFF_P_/QN to u_egress.g_lane[1].u_queue.g_entry[6].data[121]$_DFF_P_/D; 4 of 24985 endpoints miss
   PASS  power        3 of 3 items passed      (275.52 mW)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed      (VDD 1.72%, VSS 1.46%)
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed      (survivor 92, as in A0)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rmu_top_b0 (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, faults, record

The run took 32 minutes on eight cores. Setup inside the top is met
(+3.2 ps at SS on the round's own extraction; the one miss is the output
``scan_out[11]`` by 2.9 ps), hold misses by 1.0 ps at FF on four egress
queue endpoints behind the transport slot register, and 74 pins are over
the 70 ps data slew at SS (5 at TT), worst 89.5 ps. The rows
``rmu_top_b0:slack`` and ``rmu_top_b0:electrical`` are in
``signoff/pending``.

Own checks on B0
----------------

``make check-targets-b0`` (new in commit 2c2bfab) on the B0 layouts of
runs b0-8, b0-7 and this run, with the B0 constraints and the parasitics
of their B0 signoff runs:

.. code-block:: text

   PASS  cell mix of rmu_slice: SLVT 8.7% of 16280 cells (at most 25), hold buffers 2.22% of cell area, 700 cells (under 10), utilization 52.1% (52 +/- 1)
   PASS  clock slew of rmu_slice: worst 55.9 ps in func/slow at clkbuf_leaf_57_clk_regs/A (at most 60 ps)
   PASS  scan shift of rmu_slice: 4 of 4 chains shift 2416 cycles of flush and pattern unchanged (flops 596/596/596/593)
   PASS  port-register skew of rmu_slice: furthest from the mean 11.6 ps in func/SS/core_clk (window 50 ps)
   PASS  cell mix of rmu_walker: SLVT 8.6% of 23290 cells (at most 25), hold buffers 5.12% of cell area, 2435 cells (under 8), utilization 53.5% (54 +/- 1)
   PASS  clock slew of rmu_walker: worst 52.8 ps in func/slow at g_walk[14].u_context.line[17]$_DFF_P_/CLK (at most 60 ps)
   PASS  scan shift of rmu_walker: 4 of 4 chains shift 3676 cycles of flush and pattern unchanged (flops 911/911/911/908)
   PASS  port-register skew of rmu_walker: furthest from the mean 12.6 ps in func/SS/core_clk (window 50 ps)
   PASS  cell mix of rmu_top: SLVT 5.3% of 58232 cells (at most 25), hold buffers 4.62% of cell area, 5970 cells (under 8), utilization 56.6% (set by the partitions)
   FAIL  clock slew of rmu_top: worst 64.4 ps in func/slow at clock_port_buffer47738/A (at most 60 ps); func/slow: 1 pins over; shift/slow: 1 pins over
   PASS  scan shift of rmu_top: 32 of 32 chains shift 3856 cycles of flush and pattern unchanged
   PASS  top channels: widest 11.90 um between u_slice2 and u_walker (at most 12), 3 channels, 2 slice columns
   PASS  port-register skew of rmu_top: furthest from the mean 47.5 ps in func/SS/core_clk (window 50 ps)
   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow -3.1/14.8, func/fast 196.6/-7.5, shift/slow 705.2/14.8, shift/fast 837.7/-7.2 (at least 0)
   PASS  IR drop over the levels: top and partition together VDD 2.318%, VSS 2.091% (at most 3% a rail)

The top's clock slew miss is A0's (the frozen clock port buffer at the
middle channel's north end, run top-18). Flat timing: setup misses at
``scan_out[11]`` only (-3.1 ps, as signoff reads it), hold at FF on 234
endpoints in the functional mode: the top's own four (-1.0 ps, as
signoff) and the walker's response registers behind ``ptw_rsp_data``
(worst -7.5 ps at ``u_walker/u_response.line_data[295]``; A0 flat-5: -3.2 ps
at 5 ps of uncertainty). The slices pass (+5.0 ps). The hold-buffer share
of each level stays under its target. The round's 10 ps port margin did
not reach the walker's paths: the worst, from ``ptw_rsp_data[295]``
through the top's input buffer and the walker's three hold buffers, got no
top buffer, although the round's hold repair ended at +1.0 ps with the
margin in force.

A design probe afterwards (OpenSTA, A0 layouts, FF, A0 constraints, one
path from each of the 504 timed ``ptw_rsp_data`` bits) read the same paths
with the walker's A0 view on top-18's signoff netlist and SPEF, and flat on
flat-5's joined SPEF: the view reads 6.7 to 11.0 ps better than flat on
every bit (median 8.8 ps), and bit 295 reads +7.85 ps with the view and
-1.66 ps flat. Under B0's 5 ps more uncertainty and the 10 ps margin the
round should have read bit 295 near -7 ps and buffered it, so its sessions
time these port paths otherwise than the probe and signoff do. A likely
cause, not checked: ``eco/b0_load.tcl`` reads the SDC before the
extraction, so the budgets' reference register (``at_mean_arrival``, the
register nearest the mean clock arrival) is picked on clock arrivals
without parasitics.

Hand-off B0
-----------

``make handoff-b0`` and ``make model-vs-flat-b0`` (the comparison now
under the B0 constraints, commit 2c2bfab), on the layouts above:

.. code-block:: text

   PASS  hand-off B0: 42 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   rmu_walker  fast     in   hold         2.0      -7.5       -9.5
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 40.9 ps, 23 where the model reads better than flat

The largest differences: input setup 40.9 ps (walker, SS; A0 run
handoff-4: 40.9 ps), input hold 11.0 ps (slice, SS; A0: 11.6 ps, walker),
output hold 12.5 ps (slice, SS; A0: 12.5 ps).

Why the layout misses
---------------------

Read in a design probe (``scripts/probes/b0_slew_nets.tcl``) on the final
layout with the signoff run's SS extraction and the B0 constraints (15 nets
over 70 ps): the worst nets
are driven by the round's own half-way buffers, ``eco_slew_buffer_*``
(BUFx4, swapped to SL by the touch-up), with 8 to 32 loads, for example
``net42891`` at 89.5 ps with 32 loads in a 16 um box. The round sized
those buffers on wire-load models, not on wires: its sessions read the A0
extraction only, so every net that the round makes has no parasitics
(``EST-0027 no estimated parasitics. Using wire load models`` before its
setup and hold repair, in the slice's and walker's rounds too). The A0
closure ECO estimates the changed nets from placement under the
extraction for this reason; the B0 round does not. Routing every net
again moves the other nets' slews and hold by a few ps as well (69 nets
over 70 ps and hold -1.0 ps after routing, against 0 and +1.0 ps on the
round's estimates).

Not done in the session, each being a new round of about 2.5 hours: the
round's new nets estimated from placement (as the closure ECO does), its
slew buffers sized to their loads, and a margin for the full reroute.
