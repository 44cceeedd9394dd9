top-12: the top routed to GDS; first signoff runs of the top
============================================================

As run top-11, with the AXI pins on M5 on the north edge above the strip
east of the walker, ``axi_clk_en`` on the south edge below the east
region, and the flow's sessions without the AXI clock
(``RMU_FLOW_AXI_AS_CORE``). Eight cores. A first start crashed in the tree
step's repair (signal 11 in ``enqueueRefPinInputDelays``) when the AXI
clock was deleted after the SDC was read; the SDC now leaves it out for
the flow instead.

Flow (stage times from the stage stamps):

- Placement 22.0 minutes; tree step 6.8 minutes (trunk taps W 152, SW
  1,085, SE 776, E 1,251 sinks). After the tree's repair, setup -27.8 ps
  at ``u_slice2/scan_in[1]`` (2 endpoints); 6,044 hold buffers, to the
  8 ps margin (8,353 in run top-11, whose AXI paths took 1,501 of them).
- Global routing: no overflow (6.5 minutes). Setup read at that point with
  the full SDC at SS: -39.9 ps at ``u_slice3/scan_in[1]``, -35.8 ps at
  ``u_axi.fault_held[31]`` (from ``axi_clk_en``), -6.7 ps at AXI
  registers fed from ``s_axi_wdata``.
- Detailed routing 143 minutes: 24,644 violations after the first pass,
  5,070, 3,880, then 191, 43, 23, 1 and 0. Final stage and GDS 7.5
  minutes.

Layout: die 575.53 x 257.04 um (147,934 um2), core 573.91 x 255.42 um
(146,589 um2), utilization 56.9% (cells and macros over the core, own
cell-mix check), 56,935 placed cells of the top's own (SLVT 5.2%, hold
buffers 4.73% of cell area). Own checks on this layout: channels pass
(widest 11.93 um), scan shift of all 32 chains passes, cell count over all
levels fails (146,076 against 115,000 +/- 10%).

Signoff, ``--only slack,parasitics,electrical,clocks,corners,routing,ir,power``
(out ``build/signoff/rmu_top_timing``), the log's own lines:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 353 s
           fail slew/func/SS: 311 pins over; worst s_axi_bvalid 0.3587 ns (at most 0.09), u_slice3/scan_in[0] 0.3436 ns (at most 0.09)
   FAIL  slack        28 of 36 items passed, 354 s
           fail setup/func/SS: -0.009862 ns (at least 0), xlt_credit[0] to u_egress.xlt_credit_back[0]$_SDFF_PN0_/D; 1 of 24986 endpoints miss
           fail hold/func/FF: -0.027481 ns (at least 0), u_egress.transport_payload[153]$_DFF_P_/QN to u_egress.g_lane[1].u_queue.g_entry[4].data[65]$_DFF_P_/SI; 540 of 24985 endpoints miss, by 3.857 ns in all
           fail hold/shift/SS: -0.016102 ns (at least 0), s_axi_wdata[7] to u_axi.w_data[7]$_DFFE_PP_/D; 9 of 24984 endpoints miss
           fail output_hold/func/FF: -0.005534 ns (at least 0), u_ingress1.req_credit$_SDFF_PN0_/QN to req_credit[1]; 1 of 360 endpoints miss
   ERROR power        0 of 1 items passed, 480 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 4 errors, after: ERROR cycle 6302: not idle after 6000 cycles: 24 beats unsent, 16 requests and 0 reads in flight
   PASS  routing      6 of 6 items passed, 1302 s

Hold misses also at TT (63 endpoints func, 81 shift) and shift FF (569);
the slew misses are long top-level nets into the partitions' scan inputs
and the AXI port nets (311 pins at SS). ``ir`` has the same error as
``power``, since both need the workload's activity.

The full signoff run (``build/signoff/rmu_top``, eight cores) had, when
the session's time ran out: PASS lock, size, placement, design, grid,
coverage, bench, equiv, parasitics, corners, macros, lvs, routing,
constrained, sdc, rtl, mutants; FAIL structure (4 of 6), crossings (3 of
4), electrical, slack, gatesim (12 of 24), clocks (8 of 13); ERROR power
and ir. drc had not reported after 47 minutes, and its detail lines come only at
its end, so the reasons of the structure, crossings and gatesim misses
were not read. It was stopped before landing; it is not a complete
signoff report.

Not read yet: why the workload fails on the final netlist while equiv
passes (the 540 hold misses at FF, in a timed gate simulation, are one
candidate; not checked), and flat timing (not run).

Flat timing (own script, ``make -f scripts/targets/targets.mk
check-flat-timing``, on the netlists and parasitics of the signoff runs
slice-8, walker-11 and this run's full run), its line:

.. code-block:: text

   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow -17.9/-22.8, func/fast 164.7/-35.7, shift/slow 914.2/-22.8, shift/fast 953.5/-35.7 (at least 0); ... 4406 loaded nets without parasitics

4,406 loaded nets had no parasitics in every mode and corner, so these
figures are not complete; which nets they are was not read.

Complete signoff run
--------------------

A full ``signoff run signoff/rmu_top.toml`` on this layout (every mode and
corner, ``build/signoff/rmu_top``), after the allowances for the top's
unused and constant ports and the removal of the reset's shift-mode
crossing entry, which matched nothing because signoff does not search
shift mode. It ran to its end in about 70 minutes, beside the trial
routing of run top-eco-1:

.. code-block:: text

   PASS  lock, size, placement, crossings (3 of 3), structure (7 of 7), equiv, bench, design,
         coverage, grid, parasitics, corners, macros, mutants, rtl, exceptions, constrained, sdc,
         routing, drc (3 of 3), lvs (7 of 7), goals
   FAIL  electrical   7 of 13 items passed   slew/*: 311 pins over at SS, 148 at TT, 104 at FF
   FAIL  slack        28 of 36 items passed  as in the run with --only above
   FAIL  clocks       8 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.12621 ns (at most 0.05), u_ingress1.in_hdr[70]$_DFF_P_/CLK at 0.3335, mean 0.4597; 153 of 586 port registers over
           fail slew/func/TT: 66.819 ps (at most 60), u_ingress0.in_hdr[92]$_DFF_P_/CLK; 7 of 11461 pins over
   FAIL  gatesim      12 of 24 items passed  every final/test=* fails (run gatesim-1)
   ERROR power, ir    the workload fails on the final netlist (run gatesim-1)
   OPEN  levels       rmu_walker is OPEN at its level
   ERROR record       runs/signoff.csv has no row for rmu_top
   SIGNOFF FAIL rmu_top (not signed off): 22 passed; failed: gatesim, power, ir, slack, clocks, electrical, record; open: levels

- drc: the deck ran on 302 of the die's 1,508 windows and judged nothing
  wrong; 169,080 markers lie in 20 rules that stock blocks break too and
  are not judged (the slice had 10,763 in 14 rules on 36 windows).
- The GDS merge had filled every library cell and via that a partition
  uses with two or three copies of each shape (49,720 repeated shapes),
  since it adds each partition's copy of those cells to the kit's. The
  final stage now restores each such cell from its source
  (``flow/rmu_top/gds_unique.py``). A drc and lvs run on the repaired GDS
  (``--only drc,lvs``, ``build/signoff/top_gds``): both pass, with the
  same 169,080 unjudged markers in 20 rules; the deck's raw reports list
  fewer items (1,178 against 1,978 in the first window), so the copies
  repeated markers at the same places and signoff counts each place once.
- mutants: survivor 92 (``u_replay.release_now`` inverted in the reset
  branch of ``release_done``'s register) cannot be told apart by any test:
  ``release_done`` is read only by the shootdown sequence in its release
  state, and the same reset leaves that sequence idle, so the one cycle
  after reset in which the mutant differs is never observed.
- The reasons of the gatesim, power and IR misses are in run gatesim-1.

Recorded run
------------

After the GDS repair, ``signoff run signoff/rmu_top.toml --record`` in full
(six cores, about 70 minutes), with the pending list of this record: the same 22
checks pass and the same figures come out (setup -9.9 ps, hold -27.5 ps);
every check that misses is on the pending list, so the verdict is

.. code-block:: text

   SIGNOFF OPEN rmu_top (not signed off): 22 passed; open: gatesim, power, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its 14 figures went into ``runs/signoff.csv``.
