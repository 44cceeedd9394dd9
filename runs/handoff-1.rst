handoff-1: hand-off views of the A0 layouts, and the partitions' views against flat timing
==========================================================================================

``make handoff-a0`` on the A0 layouts of runs slice-8, walker-9 and top-12
(the flow's results and their signoff netlists and parasitics), two jobs,
111 s: 36 files in ``build/handoff/A0`` with a MANIFEST of sizes and sha256
sums, and the check's line "PASS  hand-off A0: 36 files". The partitions'
LEF and Liberty are the flow's own views, written one corner a session. The
top's LEF and its three Liberty views are written by
``scripts/handoff/write_liberty.tcl``, one corner a session, from the SDC
without ``set_driving_cell``. Run on the slice at FF, that script gives a
view equal byte for byte to the flow's.

- ``make handoff-check-fails``: the check refuses a copy with one SPEF
  emptied and one LEF removed, and names both.
- The B0 recipe, pointed at the A0 results and the B0 constraints, gives 42
  files and passes its check. The top's view from the B0 SDC equals the A0
  one: clock uncertainty and transition limits do not enter a view.

Partition views against flat timing
-----------------------------------

``make model-vs-flat-a0`` (267 s) times the top twice at each corner in
func mode, with the partitions as their views and flat (their netlists and
SPEF), and compares the worst slack of the paths that enter and leave each
partition. Slack in ps, flat minus view, at SS:

==========  ====  =====  ======  =====  ==========
partition   side  check  view    flat   difference
==========  ====  =====  ======  =====  ==========
rmu_slice   in    setup  2.9     -33.8  -36.7
rmu_slice   in    hold   64.5    55.5   -9.0
rmu_slice   out   setup  74.1    72.6   -1.5
rmu_slice   out   hold   14.7    2.1    -12.6
rmu_walker  in    setup  53.9    11.4   -42.5
rmu_walker  in    hold   42.6    24.8   -17.8
rmu_walker  out   setup  113.8   112.0  -1.8
rmu_walker  out   hold   44.6    32.0   -12.6
==========  ====  =====  ======  =====  ==========

The views read better than flat timing in all 24 comparisons (three
corners), by at most 43.6 ps (slice input setup at TT). The input setup
gap comes from scalar constraint arcs characterised with an ideal edge at
the pin, while the worst flat paths are scan inputs with 141 ps of slew
there; the input hold gap closes when every derate is removed from both
timings (``--no-derate``), since ``write_timing_model`` sets the derates
aside; each output arc has one delay, the late one. The views are therefore
no sign-off of the paths across a partition's edge; flat timing is.

Not done: B0, whose layouts did not exist; the top view's clock-tree-path
arcs (113 to 256 ps at SS) follow the partitions' clock pins and not the
top's registers (mean 460 ps), and at SS the minimum fall arc exceeds the
maximum, which was not explained. The top's view is written with the AXI
registers timed on ``core_clk`` (``RMU_FLOW_AXI_AS_CORE``), since with the
generated AXI clock ``write_timing_model`` gave no arc to any ``s_axi_``
port or ``irq``; those arcs are a core period tighter than the AXI clock
needs.
