b0-trial-1: the B0 ECO on the A0 slice and walker
===================================================

B0 raises hold uncertainty to 10 ps and cuts the data-net slew limit to
70 ps, on A0's routed databases. This run took the scripted B0 stage
(``eco/b0.mk``, ``eco/b0_eco.tcl``) through the slice and the walker from
a frozen copy of their A0 results (``A0_FLOW=build/snapshot_a0/flow``), in
a folder of its own, on four cores. The top was not run.

The ECO reads A0's ``6_final.odb``, extracts it in a session of its own
and reads that extraction at the slow, typical and fast corners, with the
B0 constraints (``eco/constraints/LEVEL/timing.sdc``: scan controls free,
hold uncertainty 10 ps, 70 ps on data nets). It repairs data slew
(``repair_design`` with a margin), then setup (2 ps) and hold (5 ps), with
the flow's dont-use list, no sequential cell or clock gate to choose from
and the clock nets dont_touch. Unchanged cells are LOCKED for
``detailed_placement``. The touched nets get new guides from the
incremental global route, and the detailed router runs. The flow's own
final report and GDS steps follow on a ``FLOW_VARIANT`` of ``b0``.

Plan
----

The margin counts of the A0 layouts set the size of the change: the slice
had 2 endpoints under 5 ps of hold slack at FF and 13 data nets between 70
and 90 ps at SS, the walker 13 and 80. At 10 ps of uncertainty those
endpoints fail by up to 5 ps, and with the 5 ps hold margin every endpoint
under 15 ps of A0 slack is repaired. We expected some tens of hold buffers
in the slice and a few hundred in the walker, and slew repair on the
listed nets and on those just under 70 ps that the margin takes in, well
inside the 3% of instances (485 in the slice, 734 in the walker).

Two tool traps
--------------

- Extraction in the router's session breaks the detailed route. Our first
  slice round extracted in the session that then routed: the router's
  first pass ended
  with 461,698 violations and the session crashed (signal 11). A probe on
  the untouched slice found 195,896 violations at 30% of the first pass
  after ``extract_parasitics``, against 20 without it. The extraction now
  runs in a session of its own (then ``eco/b0_extract.tcl``, now the routing
  ECO's ``flow/scripts/eco_extract.tcl``), and the round
  reads its SPEF.
- From a database read afresh, ``detailed_route`` routes every net with
  guides again, as in run walker-eco-1, so the round costs about one full
  detailed route: 12 minutes for the slice, and over 70 minutes for the
  walker, which was stopped. That
  first round had also cleared the guides of the untouched nets, so that
  only the touched ones would be routed; with the extraction at fault the
  effect of that was not separated, and the rounds below keep every
  guide.

The round's repair, placement and routing left three of the slice's
output nets at 71.0 to 72.4 ps (``res_hdr[68]``, ``[75]``, ``[76]``, each
behind a BUFx3 port buffer): the new routing pass moves slews by a few ps.
A touch-up stage now follows the round (``eco/b0_touchup.tcl``). It
extracts the routed layout in a session of its own and gives each driver
of a data net over 69 ps the next faster threshold voltage of the same
cell, which changes no placement or wire.

A first walker round with the clock-tree drivers dont_touch stopped in
``repair_design`` (``RSZ-3006``: a buffer before a clock gate's enable).
The drivers are now free, and the round stops if one was resized or
moved. A second walker round with a 10% slew margin changed 906 cells
(3.7% of its instances) before routing and was stopped there; the walker
and the slice keep a 5% margin.

Slice
-----

The slice's round ran with a 5% slew margin and with the script as it was
then (clock drivers dont_touch, no ``DRT-1231`` retry, no touch-up stage).
The touch-up stage, the final stage, the views and the change count were
then run on its result with the command lines of ``make b0-rmu_slice``.

- ``repair_design``: "Found 101 slew violations", 2 cells resized, 58
  buffers on 99 nets. No setup endpoint under the 2 ps margin. "Found 34
  endpoints with hold violations", 35 hold buffers. Legalisation moved new
  cells 9.3 um at most.
- "B0: 95 new, resized or moved cells, 175 nets to route again".
  Detailed routing took 12 minutes (the whole round 15.6): 473
  violations after the first pass, then 41, 40 and 0.
- Touch-up: five port drivers swapped (three BUFx3 from R to L, two BUFx2
  from L to SL).
- Own count: "PASS  ECO changes of rmu_slice: 100 of 16167 instances
  changed, 0.62% (at most 3%): 93 added, 0 removed, 7 resized, 0 moved".

Own figures, with the scan controls free (``eco/constraints/rmu_slice/timing.sdc``),
one extraction read at each corner:

==========================  =====================  =====================
figure                      A0 layout, B0 limits   B0 layout
==========================  =====================  =====================
setup at SS                 +15.4 ps               +11.8 ps
hold at SS                  +17.3 ps               +19.2 ps
hold at TT                  +5.9 ps                +10.6 ps
hold at FF                  -0.8 ps (2 endpoints)  +4.4 ps
data nets over 70 ps        13, worst 79.3 ps      0, worst 69.6 ps
router violations           0                      0
==========================  =====================  =====================

``signoff run signoff/rmu_slice_b0.toml --only
slack,electrical,frozen,parasitics,routing -j 4`` on the B0 slice (with
``-D b0=`` the trial's folder). Before the touch-up, electrical failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 126 s
           fail slew/func/SS: 6 pins over; worst res_hdr[75] 0.07243 ns (at most 0.07), output517/Y 0.07167 ns (at most 0.07)

After it:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  routing      6 of 6 items passed, 137 s
   figures: wire_length_um=1.1818e+05 period_ns=1 setup_slack_ns=0.01181 hold_slack_ns=0.003977
   SIGNOFF PARTIAL rmu_slice_b0 (not signed off): 5 passed; not run: ...

A second run on the same layout, ``--only
sdc,clocks,corners,constrained,exceptions,placement,macros,grid,antenna,drc,lvs,equiv,structure``,
passed all twelve that apply (antenna has no rules in the kit), among
them drc on 36 of the die's 170 windows, lvs, equiv with A0's synthesised
netlist, and clocks (clock-pin slew 35.3 ps at TT, port-register skew
7.7 ps at SS).

Hold in signoff is +19.2 ps at SS, +9.4 ps at TT and +4.0 ps at FF, alike
in both modes; setup is +11.8 ps at SS in the functional mode. The worst
data slew is 69.65 ps at ``res_hdr[70]``. Its frozen check counts 93
cells added, 7 resized, 2 moved (two of the resized ones, which the own
count takes as resized only) and 207 nets rerouted: the router's new pass
gave most untouched nets their A0 wires again.

Last, ``make b0-rmu_slice`` ran from an empty folder with the scripts as
they are now (``B0_WORK=build/b0_trial/clean``): the same 95 cells before
routing, router violations 473, 41, 40 and 0, the same five swaps, "PASS
ECO changes of rmu_slice: 100 of 16167 instances changed, 0.62%", the
same own figures after the ECO, and the same five signoff checks passing
with ``setup_slack_ns=0.01181 hold_slack_ns=0.003977``. The stage times
were 15 minutes for the round, 1 for the touch-up, 2 for the final stage
and 1 for the views.

Walker
------

The walker's third round (5% slew margin, the round script as it is now,
but still writing its result for the final stage before the touch-up
stage was split off) was stopped in detailed routing.

- Before, with the B0 limits: setup -3.7 ps at SS (A0's own miss), hold
  +10.3 ps at SS, +1.8 ps at TT and -6.0 ps at FF; 13 hold endpoints under
  0; 80 data nets over 70 ps, worst 85.5 ps.
- ``repair_design``: "Found 234 slew violations", 21 cells resized, 178
  buffers on 232 nets. Setup: 4 endpoints under the 2 ps margin, 3 cells
  given a faster threshold voltage. "Found 284 endpoints with hold
  violations", 285 hold buffers.
- "B0: 487 new, resized or moved cells, 950 nets to route again", 2.0%
  of the walker's 24,491 instances (3% is 734).
- Detailed routing: 9,154 violations after the first pass (16 minutes),
  3,952 after the second, 3,048 after the third, 2,898 at half of the
  fourth. It was stopped there after about 70 minutes of routing (it was
  paused twice while the slice's stages and signoff ran), since it would
  not have finished in the time left. The A0 walker's own
  detailed routing took 104 minutes on four cores (run walker-eco-2).

No B0 walker database, timing after the ECO or signoff run exists. Its
round needs about two hours on four cores as it stands.

Not done
--------

- The walker's B0 layout (the round above was stopped) and the top's. The
  top's stage is written (``make b0-rmu_top``, on the B0 partitions'
  views and GDS) but was not run. Its round routes every net again, and
  the top's first detailed routing took 143 minutes on eight cores (run
  top-12).
- The slice's bench, coverage, mutants, gate simulation, power, IR and
  record checks on B0, and the project's own target scripts (clock slew,
  scan shift, cell mix, flat timing).
- The ``DRT-1231`` retry in ``eco/b0_eco.tcl`` never triggered. The
  touch-up's guards for registers and the dont-use list were added after
  the slice's touch-up ran; the stage as it is now was run again on a copy
  of the slice's routed database and made the same five swaps.
