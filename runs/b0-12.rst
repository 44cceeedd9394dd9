b0-12: the top's B0 round on run top-20, with hold margin on the ptw_rsp ports alone
====================================================================================

``make b0-rmu_slice b0-rmu_walker`` (four cores each) and then
``make b0-rmu_top`` (twelve cores) at commit 6382f6e, on the A0 layouts
of runs slice-11, walker-14 and top-20.

Why the rounds ran again
------------------------

* The top's A0 layout changed (run top-20), and its round had not run on
  the scripts of run b0-11 (its last result, run b0-10, was on top-18 and
  on the earlier scripts).
* ``eco/b0_eco.tcl`` changed: a level with ``B0_HOLD_PORT_PREFIX`` (the
  top) repairs hold from those input ports (``ptw_rsp_*``) with their
  minimum input delay ``B0_PORT_HOLD_MARGIN`` (12 ps) earlier than the B0
  constraints' (the same clock and budget register), in its own session,
  in place of 22 ps of uncertainty on the walker's clock pin, which
  reaches every walker input (in the A0 closure ECO of run top-19 it put a
  hold buffer on ``ptw_req_ready`` and flat setup missed behind it, run
  flat-6). The slice's and the walker's rounds depend on that script, so
  they ran again; the walker's special input-port slew threshold (60 ps)
  was dropped for the default 56 ps (it has no input port net over 50 ps).

Slice and walker
----------------

Both rounds gave the same result as run b0-11: each level's final
database ``6_final.odb`` has the same SHA-256 as the one that run b0-11's
signoff read (checked against the inputs listed in those signoff
reports before they were made again; only the GDS differs, as each write
stamps its time).

.. code-block:: text

   PASS  ECO changes of rmu_slice: 188 of 16155 instances changed, 1.16% (at most 3%): 185 added, 0 removed, 3 resized, 0 moved
   PASS  ECO changes of rmu_walker: 128 of 23156 instances changed, 0.55% (at most 3%): 97 added, 0 removed, 31 resized, 0 moved

Their B0 signoff runs were made again on the new files
(``signoff run signoff/rmu_slice_b0.toml -j 3 --record`` and the
walker's), both SIGNOFF PASS with run b0-11's figures:

.. code-block:: text

   rmu_slice_b0: slack setup/func/SS | 0.027442 ns; slack hold/func/FF | 0.005007 ns; electrical slew/func/SS | worst _20129_/A 0.06843 ns (at most 0.07)
   rmu_walker_b0: slack setup/func/SS | 0.025492 ns; slack hold/func/FF | 0.001892 ns; electrical slew/func/SS | worst ptw_req_id[2] 0.06927 ns (at most 0.07)
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmu_walker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top
-------

``make b0-rmu_top``, twelve cores, on run top-20's final database and the
B0 views of the partitions above; its round routes every signal net
again from its guides, keeping the clock nets' wires, as in run b0-10:

.. code-block:: text

   B0: budgets of core_clk count from u_staging.g_entry[13].data[53]$_DFF_P_/CLK
   B0 before, slow: setup -15.5 ps, hold 16.5 ps
   B0 before, fast: setup 208.4 ps, hold -0.5 ps
   B0 before: 3 hold endpoints under 0, 301 data nets over 70 ps, worst data slew 87.1 ps
   B0: 57019 signal nets lose their wires to be routed again; 1821 clock nets keep theirs
   B0: 0 input port nets over 56 ps buffered
   [INFO RSZ-0094] Found 99 endpoints with setup violations.
   [INFO RSZ-0051] Resized 29 instances: 3 up, 0 up match, 0 down, 26 VT
   B0: hold margin of 12 ps on 518 input ports ptw_rsp_*
   B0 with the ports' hold margin, slow: setup 2.6 ps, hold 16.5 ps
   B0 with the ports' hold margin, fast: setup 208.4 ps, hold -2.8 ps
   B0 with the ports' hold margin: 42 hold endpoints under 0, 13 data nets over 70 ps, worst data slew 79.9 ps
   [INFO RSZ-0046] Found 177 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 175 hold buffers.
   B0: 815 new, resized or moved cells, 57810 nets to route again

Routing: 32,169, 4,403, 3,028, 269, 29, 18, 18, 8, 2, then 0 violations
(172.9 minutes, 28.8 GB at its peak; the round's stage took 185.8
minutes, slower than run b0-10's 136.4 since the top's A0 signoff run on
four cores, its own checks and then the CI rehearsal ran beside it). The touch-up stage,
on the round's own extraction after routing:

.. code-block:: text

   B0: budgets of core_clk count from u_staging.g_entry[1].data[36]$_DFF_P_/CLK
   B0 routed, slow: setup -4.8 ps, hold 16.1 ps
   B0 routed, fast: setup 207.4 ps, hold 0.5 ps
   B0 routed: 0 hold endpoints under 0, 66 data nets over 70 ps, worst data slew 83.1 ps
   B0 touch-up: 84 drivers swapped to a faster threshold voltage
   B0 touched, slow: setup -4.8 ps, hold 16.1 ps
   B0 touched: 0 hold endpoints under 0, 8 data nets over 70 ps, worst data slew 74.6 ps
   PASS  ECO changes of rmu_top: 866 of 58175 instances changed, 1.49% (at most 3%): 791 added, 0 removed, 75 resized, 0 moved

The touch-up mends slew only, by threshold-voltage swaps on the routed
database; routing every net again left setup at -4.8 ps on the round's
extraction (+2.6 ps before routing on its estimates), which it does not
repair.

Signoff of the top's B0
-----------------------

``signoff run signoff/rmu_top_b0.toml -j 8 --record`` on the final layout
(39 minutes):

.. code-block:: text

   slack setup/func/SS | 0.003427 ns (at least 0), u_egress.transport_kind[2]$_DFF_P_/QN to u_egress.g_lane[0].u_queue.out_hdr[11]$_DFF_P_/D
   slack output_setup/func/SS | 0.014105 ns (at least 0), u_slice2/scan_out[1] to scan_out[9]
   slack hold/func/FF | 0.00047 ns (at least 0), u_egress.g_lane[0].u_queue.g_entry[0].data[3]$_DFF_P_/QN to u_egress.g_lane[0].u_queue.g_entry[15].data[3]$_DFF_P_/SI
   clocks port_skew/func/SS/core_clk | 0.048707 ns (at most 0.05), u_ingress1.in_hdr[20]$_DFF_P_/CLK at 0.4927, mean 0.5414; 0 of 588 port registers over
   ir drop/VDD | 2.0354 % (at most 2), 14.2 mV at eco_slew_buffer_52355922 (337.635, 154.44)
   ir drop/VSS | 1.4547 % (at most 2), 10.2 mV at u_slice2 (370.896, 206.423)
   power total | 275.6 mW on the run test=workload, mode func, corner TT
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst place39633/A 0.07461 ns (at most 0.07), place44485/A 0.07354 ns (at most 0.07) [open: ...]
   FAIL  slack        36 of 38 items passed
         fail pending/hold/*: nothing fails under the pending row rmu_top_b0:slack:hold/*: remove the row
         fail pending/output_setup/*: nothing fails under the pending row rmu_top_b0:slack:output_setup/*: remove the row
   FAIL  ir           1 of 2 items passed
   PASS  drc, lvs, frozen, clocks, gatesim, mutants and the rest
   SIGNOFF FAIL rmu_top_b0 (not signed off): 27 passed; failed: ir, slack; open: electrical; not applicable: antenna, rebuilt, faults, record

=======================  =================  =================
figure                   b0-10 (on top-18)  b0-12 (on top-20)
=======================  =================  =================
verdict                  SIGNOFF FAIL       SIGNOFF FAIL
setup WNS, SS            -2.9 ps (output)   +3.4 ps
hold WNS, FF             -1.0 ps            +0.5 ps
pins over 70 ps, SS      74 (89.5 ps)       11 (74.6 ps)
IR drop VDD / VSS        1.72 / 1.46%       2.035 / 1.45%
instances changed        0.90%              1.49%
=======================  =================  =================

Setup and hold are met at every corner. The slack check fails only on
run b0-10's two pending rows, under which nothing fails now; they were
removed from ``signoff/pending`` after the run (a later
``signoff run --only slack,electrical`` with its own output folder reads
the check with the rows gone, below). Two misses stand:

* Static IR drop on VDD, 2.035% against the top's 2%, at a slew buffer of
  the round in the spine (337.6, 154.4 um), where the top's A0 read its
  worst, 1.406%, at (342.1, 154.4 um). The round's 791 new cells there and
  elsewhere and its 84 swaps to SL went with it; which cells raise the
  drop at that spot was not traced.
* Data slew: 11 pins over 70 ps at SS, worst ``place39633/A`` at 74.6 ps,
  a BUFx3 driven alone over a long wire by the A0 placement buffer
  ``place39634`` (BUFx6f, already SL), and ``place44485/A`` at 73.5 ps,
  behind the round's half-way slew buffer ``eco_slew_buffer_33555734``
  (BUFx4, SL, 7 loads) (drivers read by a probe with ``odb`` on the final
  database). The touch-up swaps threshold voltage only; a larger driver
  or a repeater on those nets is the next step.

Both are in ``signoff/pending`` (``rmu_top_b0:ir:drop/VDD``,
``rmu_top_b0:electrical:slew/*``). With the two stale rows removed,
``signoff run signoff/rmu_top_b0.toml --only slack,electrical -j 4 --out
build/signoff_b0_check/rmu_top`` read:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 304 s
   PASS  slack        36 of 36 items passed, 304 s
   SIGNOFF PARTIAL rmu_top_b0 (not signed off): 1 passed; open: electrical; not run: ...

A full run with the new pending list was not made; the verdict of record
stays the FAIL above (with the IR miss it would not pass either).

The final layout (``flow/scripts/image.tcl`` on the B0 database, run from
the checkout after the run):

.. image:: ../doc/images/rmu_top_b0_final.png

Own checks on the top's B0
--------------------------

``make check-targets-b0``'s parts for the top (B0 constraints, this run's
signoff parasitics), and the hand-off:

.. code-block:: text

   PASS  cell mix of rmu_top: SLVT 5.3% of 58959 cells (at most 25), hold buffers 4.97% of cell area, 6461 cells (under 8), utilization 56.6% (set by the partitions)
   PASS  top channels: widest 11.90 um between u_slice2 and u_walker (at most 12), 3 channels, 2 slice columns
   PASS  scan shift of rmu_top: 32 of 32 chains shift 3856 cycles of flush and pattern unchanged
   PASS  clock slew of rmu_top: worst 55.3 ps in func/slow at clkbuf_leaf_90_clock_trunk_SW_regs/A (at most 60 ps)
   PASS  port-register skew of rmu_top: furthest from the mean 48.7 ps in func/SS/core_clk (window 50 ps)
   PASS  IR drop over the levels: top and partition together VDD 2.630%, VSS 2.091% (at most 3% a rail)
   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow 3.4/16.1, func/fast 207.9/-2.1, shift/slow 705.9/16.1, shift/fast 838.3/-2.8 (at least 0); hold -2.1 ps in func/fast; hold -2.8 ps in shift/fast
         func/fast: worst within 100 ps in u_walker: hold -2.1 ps at u_walker/u_read.sent_valid$_SDFF_PN0_/D
         func/fast: worst within 100 ps in top: hold 0.5 ps at u_egress.g_lane[0].u_queue.g_entry[15].data[3]$_DFF_P_/SI
   PASS  hand-off B0: 42 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 41.0 ps, 23 where the model reads better than flat

(``make handoff-b0`` then ``make model-vs-flat-b0``, under the B0
constraints.) The one comparison where the view reads worse is the
slice's output setup at SS, by 0.1 ps; the walker's input hold at FF
reads +5.3 ps in its view and -2.1 ps flat (run b0-10 on top-18: +2.0
and -7.5 ps).

The clock-slew miss of run b0-10 (64.4 ps at A0's clock port buffer) is
gone with top-20's layout; the row ``top_b0_clock_slew`` leaves
``signoff/pending``. Flat timing misses hold at one walker register,
``u_read.sent_valid``, the endpoint that A0's flat timing (run flat-7)
read thinnest at +2.2 ps with 5 ps of uncertainty; B0's 10 ps takes it to
-2.1 ps. Which walker input its path comes from was not traced; the
round's margin covers the ``ptw_rsp`` ports alone. If that input is
``ptw_req_ready``, a margin there at the top can trade one
miss for the other: in top-19 a hold buffer on that port, put there by a
margin on every walker input, broke flat setup at SS (run flat-6). A hold
margin inside the walker at that register is the other way. Listed in
``signoff/pending`` (``top_b0_flat_timing``).
