b0-2: B0 again on the slice and the walker, with the slew step by the extraction
===================================================================================

The B0 round (``eco/b0_eco.tcl``) now follows ``repair_design`` with the
slew step that the routing ECO uses (``flow/scripts/slew_extracted.tcl``):
each data net that the extraction still reads over 66.5 ps (70 ps less the
5% margin) gets a buffer half-way along. ``make b0-rmu_slice`` and
``make b0-rmu_walker``, four cores each, on the final layouts of runs
slice-11 and walker-14.

The slice
---------

.. code-block:: text

   B0 before: 0 hold endpoints under 0, 7 data nets over 70 ps, worst data slew 73.6 ps
   B0: 132 new, resized or moved cells, 250 nets to route again
   (detailed routing in the round's session: 10 minutes)
   B0 routed: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 67.7 ps
   B0 touch-up: 0 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 18.3 ps, hold 22.1 ps
   B0 after, fast: setup 148.7 ps, hold 5.0 ps
   PASS  ECO changes of rmu_slice: 132 of 16155 instances changed, 0.82% (at most 3%): 129 added, 0 removed, 3 resized, 0 moved

Signoff, ``signoff/rmu_slice_b0.toml`` with ``--record``, four cores:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2302.3 power_mw=54.619 setup_slack_ns=0.026399 hold_slack_ns=0.001324

Signoff's frozen check counts 129 cells added, 3 resized, 2 moved and 283
nets rerouted. Against run b0-1 (the round without the slew step) the
change doubles (0.44% to 0.82%): the step buffered 64 nets that
``repair_design`` had left between 66.5 and 70 ps on the extraction, so no
touch-up swap was needed. Hold at FF +1.3 ps and setup +26.4 ps at SS,
as in b0-1.

The walker: stopped in detailed routing
---------------------------------------

.. code-block:: text

   B0 before: 18 hold endpoints under 0, 92 data nets over 70 ps, worst data slew 80.5 ps
   [INFO RSZ-0038] Inserted 288 buffers in 299 nets.          (repair_design)
   128 nets buffered by the slew step
   B0: 598 new, resized or moved cells, 1075 nets to route again
   detailed routing: 12,198 violations after the first pass (16.7 min), then
   3,862, 2,874, 2,100, 1,863, 1,777, 1,745, 1,691, 1,655, 1,654

After ten passes (about 80 minutes on four cores) the router no longer
gained, and the round was stopped; it wrote no database. The last pass's
1,654 violations were shorts (M3 298, M2 144, M4 90), end-of-line
keep-outs (M3 and M4 198 each) and spacing, spread over M2 to M5. The
walker's own A0 routing from scratch converged in ten passes (run
walker-14), and the trial on its earlier layout (run b0-trial-1, 906
changed cells) had stopped at 2,898 violations after 70 minutes, so the
walker's dense routing does not take a change of this size in a fresh
session. Not tried: a smaller change (driver upsizing and threshold-voltage
swaps ahead of new buffers, hold buffers only where the 10 ps uncertainty
needs them), and the router's own DRC report of where the violations lie,
which it writes only at its end.

A side trial on the slice's round (two cores, in a scratch folder):
clearing the guides of every untouched net before detailed routing left
those nets' wires in place (total wire 118,338 um against 118,116) and
routed only the 250 touched nets' guides, but each pass still cost as
much as a full one (first pass 16.4 CPU-minutes against 18.5) and the
passes stayed at 34 to 42 violations; it was stopped and is not used.
