Integration notes
=================

``rmu_top`` is delivered as a hard macro, one for each of the chip's four
fabric ports. It holds four ``rmu_slice`` partitions, one ``rmu_walker`` and
its own logic, and is built in ASAP7 at 1.0 GHz. These notes give what the
chip around it must provide and what the hand-off contains. The ports,
headers, registers and order rules are in the interface description.

Every figure below names its source. Layout figures come from the A0 layouts
of runs slice-8, walker-9 and top-12 unless they name a later run; the
comparison of the partitions' views with flat timing is from run
handoff-7, on the layouts of runs slice-11, walker-14 and top-20 (the
top's outline there is 573.91 x 257.04 um, as in top-16, whose floorplan
and pins top-20 keeps). SRAM and register-file timing rests on typical-only views with a 10%
derate, so every timing figure is an estimate in that respect.

Outline and pins
----------------

The macro is 573.912 x 257.04 um (hand-off LEF of run top-16), long side west
to east. Signals use M1 to M7 inside it. The pins follow the data flow:

============================  ======  =====  ========  ==================
pins                          edge    count  layers    position (um)
============================  ======  =====  ========  ==================
``req_``                      west    260    M4, M6    y 104.1 to 256.2
``xlt_``                      east    260    M4, M6    y 107.5 to 148.3
``cpl_``                      east    18     M4, M6    y 136.2 to 154.6
``ptw_``                      east    565    M4, M6    y 168.5 to 224.8
``s_axi_``, ``irq``           north   107    M5        x 559.2 to 570.2
``clk``                       south   1      M5        x 280.3
``rst_n``                     south   1      M5        x 290.2
``scan_en``, ``test_mode``    south   2      M5        x 280.4 to 280.9
``axi_clk_en``                south   1      M5        x 465.9
``scan_in``, ``scan_out``     south   64     M5        x 0.9 to 515.5
``VDD``, ``VSS``              die     2      M9        straps over the die
============================  ======  =====  ========  ==================

Counts, layers and positions (pin centres from the south-west corner) are
read from the final layout of run top-16, from which the hand-off LEF is
written. The ``ptw_`` pins stand beside the walker, at
the height and on the layer of the walker pins behind them, and ``xlt_`` and
``cpl_`` below them beside the east region. ``axi_clk_en`` sits on the south
edge below the east region, near the AXI block and its clock gate, and not
beside ``clk`` in the middle channel.

The partitions are placed inside the macro and are not seen by the chip. For
reference, ``rmu_slice`` is 161.784 x 99.63 um with every signal pin on its
south edge in M5 (the south row of slices is mirrored about x), and
``rmu_walker`` is 89.532 x 99.63 um with its ``ptw_`` pins on the east edge
in M4 and M6 and the rest on the south edge in M5.

Clocks
------

``clk`` carries ``core_clk`` at 1.0 GHz in functional mode and 200 MHz in
shift mode. The macro builds its own tree from the pin: a trunk up the middle
channel to the spine's centre and four taps, with each partition's clock pin
on the trunk. The AXI registers run on a gated branch behind the clock gate
that ``axi_clk_en`` enables.

``axi_clk_en`` is the one-in-two enable that the chip's clock controller
also uses for its own AXI divider. It must be timed on ``clk`` (500 ps input
budget) and keep toggling through reset. The macro's AXI registers then rise
on the core edges on which the chip's AXI clock rises (edges 1, 2 and 5 of
``core_clk``), and the AXI master must use that same clock. There is no
asynchronous clock inside the macro and no crossing to constrain at the chip
level except ``rst_n``.

In functional mode at SS the clock reaches the top's port registers at a
mean of 542.4 ps from ``clk``, and every port register stands within
47.4 ps of that mean, inside the 50 ps window (signoff, run top-20). The
chip's tree should balance the macro's ``clk`` pin against that mean. The
latencies at TT and FF and at the AXI registers were not recorded for run
top-20. The ``clock_tree_path`` arcs that ``write_timing_model`` puts on the
pin of the top's Liberty are not fit for balancing: in run handoff-1 they
spanned about the range of the partitions' clock pins at SS, not the top's
registers, and the min fall arc lay above the max fall arc. We have not found
how the tool chooses those sinks.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the macro's port registers, as
the chip's own constraints should count them. Every minimum delay is zero.

=============================  ==========  ===========  ============  ============
ports                          clock       functional   functional    shift mode
                                           input        output        each way
=============================  ==========  ===========  ============  ============
``req_``                       core_clk    400 ps       500 ps        2000 ps
``xlt_``, ``cpl_``, ``ptw_``   core_clk    450 ps       500 ps        2000 ps
``axi_clk_en``                 core_clk    500 ps                     2000 ps
``s_axi_``, ``irq``            axi_clk     900 ps       900 ps        2000 ps
``scan_in``, ``scan_out``      core_clk    500 ps       500 ps        2000 ps
``scan_en``, ``test_mode``     core_clk    0 ps                       2000 ps
=============================  ==========  ===========  ============  ============

Shift mode runs ``core_clk`` at 5 ns and gives every port 40% of it. In
shift mode the AXI registers are clocked by ``core_clk``, since the clock
gates pass every edge. ``scan_en`` and ``test_mode`` are static in
functional mode. Their budget of 0 ps makes their trees reach every flop and
clock gate within one core period of the edge.

``rst_n`` is asynchronous. It goes only to the reset synchronizer, bounded by
a maximum delay of 1 ns from the pin without clock latency, and has no hold
check.

Every input is driven by a cell no stronger than BUFx4 and every output sees
10 fF. The transition limit is 90 ps on data and 60 ps on clock pins in A0
(70 ps on data in B0).

Reset
-----

* ``rst_n`` must be held low for at least 16 cycles of ``clk`` while ``clk``
  and ``axi_clk_en`` run (interface description, Reset). Two flops
  synchronize it inside, and the synchronized reset is registered once more
  on its way to each partition and to the top's own logic.
* The west sender, the east receiver, the memory behind ``ptw_`` and the
  AXI master must be reset with the macro. The west sender starts from zero
  credits, and the memory discards every read taken before ``rst_n`` is
  released and returns none for it. An AXI transfer in flight when ``rst_n``
  falls is abandoned on both sides.
* The west credits come back about 260 cycles after reset, once the caches
  are clear. The AXI ready signals rise on the first AXI edge from the fourth
  core edge that samples ``rst_n`` high (interface description, Reset).
* While ``test_mode`` is 1 the synchronizer holds the internal reset
  inactive, so shift and capture never depend on ``rst_n``.
* After test mode the macro is reset: ``test_mode`` falls while ``rst_n`` is
  low, and ``rst_n`` stays low for 16 more core cycles.

Scan
----

* Full mux-D scan. ``test_mode`` = 1 opens every clock gate and holds the
  internal reset inactive, and ``scan_en`` = 1 shifts. Shift runs at 200 MHz.
* Each chain holds at most 1,000 flops. The scan flops have only an
  inverting output, so a chain inverts every stage.
* Every chain has its own pair of ports on the south edge, placed nearest,
  by route, to its partition pins or flops: chains 0 to 7 at x 118.3 to
  119.7 um (the east end of the west strip), 8 to 15 at x 290.3 to 291.7 um
  (the middle channel), 16 to 19 below the east region (run top-16):

=================  ===========  ===============
chains             ports        logic
=================  ===========  ===============
0 to 3             ``[3:0]``    ``u_slice0``
4 to 7             ``[7:4]``    ``u_slice1``
8 to 11            ``[11:8]``   ``u_slice2``
12 to 15           ``[15:12]``  ``u_slice3``
16 to 19           ``[19:16]``  ``u_walker``
20 to 31           ``[31:20]``  top's own logic
=================  ===========  ===============

The project's own scan shift simulation passed through all 32 chains on the
final netlist of run top-20 (and of runs top-18 and top-16).

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, timed at 0.63 V and 100 C
(SS), 0.70 V and 25 C (TT) and 0.77 V and 0 C (FF), as the views' nominal
conditions give them. Its pins are M9 straps (24 shapes a rail in the
hand-off LEF). The grid runs M1 and M2 rails, M5 and M6 straps in the
partitions, M7 straps over everything and an M8 and M9 mesh at 25 um. It is
fed from a 50 um bump array over the die: 55 bumps a rail, the VSS array
offset from the VDD array by 23 um in x and 25 um in y, with the feed points
listed in the sign-off configuration of the top.

The static drop limit of 3% a rail is shared out between the levels, since
their drops add:

============  ===========  ==============================================
level         share        measured (signoff)
============  ===========  ==============================================
rmu_slice     1.0%         0.64% (run slice-11)
rmu_walker    1.0%         0.43% (run walker-14)
rmu_top       2.0%         1.41% VDD, 1.45% VSS (run top-20)
============  ===========  ==============================================

Over the levels the drops add to 2.00% on VDD and 2.09% on VSS (own IR
split check, run top-20), inside 3% a rail.

The chip's grid must deliver the supply at the bumps with its own drop
outside these 3%.

A0 and B0
---------

B0 is an ECO of A0's routed databases. It adopts the foundry's revised
fast-corner hold guidance and an aging rule, which A0 tapes out without.

=======================  ===========================  ===========================
                         A0                           B0
=======================  ===========================  ===========================
hold uncertainty         5 ps                         10 ps
data transition limit    90 ps                        70 ps
setup                    30 ps uncertainty, 5% OCV    the same, WNS at 0 or better
floorplan, pins, macros  as built                     frozen
power grid, clock tree   as built                     frozen
instances changed        no limit                     at most 3% of each level's
                                                      (added, resized or moved)
constraints              ``constraints/LEVEL``        ``eco/constraints/LEVEL``
signal wires             as built                     partitions: the changed nets
                                                      routed again; top: every
                                                      signal net routed again from
                                                      A0's guides, the clock nets
                                                      keep their wires
=======================  ===========================  ===========================

B0 keeps A0's outline, pins and supply pins, since they are frozen, so the
chip's floorplan and grid need no change between the revisions (not yet
compared on a B0 build). Its GDS, netlist, parasitics and Liberty change. The
B0 SDC sources A0's and then raises the hold uncertainty and lowers the data
transition limit. The clock paths keep their 60 ps limit. The top's B0
round repairs hold from the walker's ``ptw_rsp`` input ports with their
minimum input delay 12 ps earlier than the SDC's, for the walker view's
optimism on input hold; that setting is the round's own
(``eco/b0_eco.tcl``), and the B0 SDC that signoff, the hand-off and the
chip read holds no ECO-only block. The top's A0 closure ECO does the same
with 10 ps. The top's detailed router
stopped on pins of untouched nets when only the changed nets lost their
wires (run b0-10), so the top's round routes every signal net again.

Hand-off views
--------------

``make handoff`` writes both revisions, ``make handoff-a0`` and ``make
handoff-b0`` one each, into ``build/handoff/REVISION/LEVEL`` for ``rmu_slice``,
``rmu_walker`` and ``rmu_top``:

=============================  ================================  ================================
file                           A0 source                         B0 source
=============================  ================================  ================================
``LEVEL.gds``                  flow's final GDS                  ECO's final GDS
``LEVEL.lef``                  partitions: the flow's abstract;  partitions: the ECO's abstract;
                               top: written from its database    top: written from its database
``LEVEL.v``                    signoff run's netlist             B0 signoff run's netlist
``LEVEL_CORNER.spef``          signoff run's parasitics          B0 signoff run's parasitics
``LEVEL_CORNER.lib``           partitions: the flow's views;     partitions: the ECO's views;
                               top: written here                 top: written here
``constraints/LEVEL/*.sdc``    func, shift and timing            ``eco/constraints/LEVEL`` and
                                                                 the A0 files that they source
=============================  ================================  ================================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT) or ``fast`` (FF).
ASAP7 has one set of extraction rules, so the three SPEF files of a level are
the same extraction. ``MANIFEST`` in each revision's folder lists every file
with its size and sha256, and ``make handoff-REVISION`` ends by checking that
every expected file is there and is not empty, that the GDS is a GDS stream,
that the LEF, netlist, Liberty and SPEF name their level, and that every file
matches the list. ``make handoff-check-fails`` shows that the check refuses a
hand-off with one SPEF emptied and one LEF removed.

Notes on the views:

* Each Liberty view is written in an OpenROAD session of its own corner, from
  the routed database with its parasitics and clocks propagated, and from an
  SDC without a driving cell, which ``write_timing_model`` would otherwise
  count into every arc. The view counts from the clock pin, and the level's
  tree latency is in the pin's ``clock_tree_path`` arcs.
* A timing model relates its arcs to its clock pin only, and with the AXI
  clock generated on the clock gate inside, every ``s_axi_`` port and ``irq``
  came out with no arc at all. The top's views are therefore written with the
  AXI registers timed on ``core_clk`` through the gate, as the layout flow
  times them. Their arcs are right in delay, but relate to every ``clk``
  edge. Unless the chip relaxes the paths between its AXI clock and these
  pins to the AXI period, it times them against one core period, which is
  pessimistic by 1 ns, since the AXI registers take and change data on AXI
  edges only.
* Clock uncertainty and transition limits do not enter a view. The top's
  slow view written from the B0 SDC on the A0 layout was byte for byte the
  one written from the A0 SDC (run handoff-1), so the chip applies B0's
  10 ps of hold uncertainty itself.
* The inputs without an arc in the top's views are the unread request bits
  ``req_hdr0[127:108]`` and ``req_hdr1[127:108]``, ``s_axi_awaddr[1:0]``,
  ``s_axi_araddr[1:0]`` and bit 11 of each entry of ``ptw_rsp_data``. The
  outputs without one are the constant ``xlt_hdr0[127:120]``,
  ``xlt_hdr1[127:120]``, ``s_axi_bresp`` and ``s_axi_rresp``.
* Each mode's SDC keeps its path from the project's root and sources the
  level's ``timing.sdc`` by that path, so it is read with the level's folder
  as the working directory. The budgets use ``at_mean_arrival`` from the
  sign-off command's ``sdc.tcl``, which is not part of the hand-off.

Partition views against flat timing
-----------------------------------

The top is signed off on the partitions' Liberty views. To see what that
leaves out, ``make model-vs-flat-a0`` times the top twice at each corner in
functional mode, once with the partitions as their hand-off views and once
flat (their netlists and SPEF under each instance), and compares the worst
setup and hold slack of the paths that cross each partition's edge: the
input side ends at the partition's input pins in the view and at its edge
registers when flat, and the output side starts at its output pins. A
partition's figure is the worst of its copies.

The figures are from run handoff-7 (``make handoff-a0`` and
``make model-vs-flat-a0``), on the A0 layouts of runs slice-11, walker-14
and top-20. The difference is flat minus view, so a negative one means that
the view reads better than the layout.

===========  =======  ====  =====  =========  =========  ==========
partition    corner   side  check  view (ps)  flat (ps)  difference
===========  =======  ====  =====  =========  =========  ==========
rmu_slice    SS       in    setup  60.3       35.8       -24.5
rmu_slice    SS       in    hold   66.3       55.8       -10.5
rmu_slice    SS       out   setup  13.2       13.1       -0.1
rmu_slice    SS       out   hold   42.7       30.1       -12.6
rmu_walker   SS       in    setup  55.2       14.5       -40.7
rmu_walker   SS       in    hold   54.6       42.2       -12.4
rmu_walker   SS       out   setup  125.1      124.9      -0.2
rmu_walker   SS       out   hold   55.0       42.7       -12.3
rmu_slice    TT       in    setup  171.6      153.5      -18.1
rmu_slice    TT       in    hold   41.1       33.3       -7.8
rmu_slice    TT       out   setup  143.6      143.1      -0.5
rmu_slice    TT       out   hold   23.2       14.6       -8.6
rmu_walker   TT       in    setup  193.8      165.6      -28.2
rmu_walker   TT       in    hold   27.0       17.1       -9.9
rmu_walker   TT       out   setup  224.2      223.6      -0.6
rmu_walker   TT       out   hold   35.2       26.3       -8.9
rmu_slice    FF       in    setup  234.7      220.5      -14.2
rmu_slice    FF       in    hold   26.0       19.6       -6.4
rmu_slice    FF       out   setup  215.3      214.2      -1.1
rmu_slice    FF       out   hold   14.7       8.8        -5.9
rmu_walker   FF       in    setup  270.9      249.9      -21.0
rmu_walker   FF       in    hold   10.4       2.2        -8.2
rmu_walker   FF       out   setup  277.3      276.3      -1.0
rmu_walker   FF       out   hold   22.8       16.4       -6.4
===========  =======  ====  =====  =========  =========  ==========

The view reads better than the layout in all 24 cases, by up to
40.7 ps of input setup (walker at SS), 12.4 ps of input hold (walker at
SS) and 12.6 ps of output hold (differences of each partition's worst
figures; run handoff-6 on the layouts of slice-11, walker-14 and top-19:
better in 24, by up to 40.8, 15.3 and 12.5 ps; run handoff-3 on top-16:
better in 20). The walker's input hold at FF reads +2.2 ps flat against
+10.4 ps in its view: top-20's closure ECO repaired hold from the
``ptw_rsp`` ports with their minimum input delay 10 ps earlier for that
gap, and left the other walker inputs at the constraints' margin (run
handoff-6, with 10 ps more uncertainty on every walker input: +6.6 ps
flat, +15.1 ps in the view). Its input setup at SS reads +14.5 ps flat
against +55.2 ps in the view (run handoff-6: -11.9 ps flat, the miss of
run flat-6 behind a hold buffer on ``ptw_req_ready``). The
causes below were
found in run handoff-1, each shown by a path of that run, and were not
traced again on the new layouts:

* ``write_timing_model`` sets the SDC's timing derates aside while it builds
  a view, so the inside of every arc is timed at nominal delay, where the
  flat timing gives it the 5% OCV derate (10% on the SRAMs). With every
  derate removed from both timings at SS (``model_vs_flat.py --no-derate``,
  same run), the input hold gap closes, and the view then reads 1.1 to 8.3 ps
  worse than flat.
* The setup and hold arcs are scalars, found with a sharp edge at the pin,
  so they do not follow the slew that the top's wire brings to it. The worst
  input setup paths are scan inputs that cross the top (``scan_in[10]`` to
  ``u_slice2``), with 141.2 ps of slew at the partition's pin at SS in the
  timing with the views, over the 90 ps limit. Without derates, 28.5 ps
  (slice) and 10.8 ps (walker) of the input setup gap remain.
* An output arc holds one delay for both checks, and it is the late one.
  ``res_hdr[18]`` of ``u_slice3`` leaves 372.1 ps after the partition's clock
  pin in the view and about 358 ps in the flat timing without derates at SS,
  so output hold reads 12.6 to 13.9 ps better in the view with or without
  derates.

The partitions' views are therefore no sign-off of the paths across their
edges, and the project's flat timing of the top (its own script, on every
level's netlist and SPEF) is the check there. The same holds for the top's
own view at the chip: it is written the same way, so its arcs leave out the
same effects (not measured at the chip level). Until the
views carry these effects, the chip should time the paths into and out of
the macro flat from the hand-off's netlists and SPEF, or keep at least the
gaps measured here as margin on them.
