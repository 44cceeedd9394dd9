gatesim-1: why the bench fails on the top's final netlist
=========================================================

Signoff's gate simulation of run top-12 failed every bench test on the top's
final netlist (12 of 24 items: the synthesised netlist passed, the final one
did not), and its power and IR checks stopped because the workload failed
there too ("not idle after 6000 cycles: 24 beats unsent, 16 requests"),
while the equivalence check passed on the same netlist. This record follows
the failure to its cause.

What was run
------------

- Signoff's own gate-simulation build of the final netlist was rebuilt in a
  scratch folder with probe modules bound into it (the same Verilator
  command line with one file added), test=walks, seed 1.
- The walker never saw a walk request; the slices never saw a lookup; the
  ingress of lane 1 gave its eight west credits but its input register
  ``u_ingress1.in_valid`` never took the request of cycle 300.
- That register's D input is ``rst_top_q & req_valid[1]`` (one AND gate
  after the flattening). Probed half a cycle after the bench drove
  ``req_valid[1]`` high on the falling edge, the gate's inputs read 1 and 1
  and its output 0; the output followed only at the next rising edge, in the
  same step in which the register samples it, so the register kept 0.
- The generated C++ computes that gate only inside the clocked (``nba``)
  functions: no function re-evaluates it when the bench's falling-edge
  process changes ``req_valid``.
- The same build with ``-fno-dfg``, ``-fno-gate`` or ``-fno-reorder`` still
  failed (``-fno-gate`` failed earlier, at the west credits). With
  ``-fno-life`` the gate followed its inputs at the falling edge, the
  register took the request, and test=walks and test=workload passed
  (419 requests, 585 page-table reads; 4,064 requests, 320 reads).
- Driving the bench's west outputs with non-blocking assignments (a scratch
  copy of the west sender) did not change the failure; the bench was left
  as it is.

The project's own build, which shares no file with signoff's (cell models
that Yosys makes from the kit's typical Liberty, the final netlist as the
flow wrote it, ``scripts/targets/gate_sim.py``), gives the same result:
test=walks fails with Verilator's life optimisation on
(``--with-life``: "not idle after 6000 cycles: 0 beats unsent, 1
requests") and passes with ``-fno-life``.

Conclusion
----------

The failure is in the simulator's build of the final netlist, not in the
netlist: Verilator 5.046's life optimisation leaves combinational logic
that reads the bench's falling-edge outputs unevaluated until the next
rising edge. The synthesised netlist, with the same logic, happens to be
ordered so that it works. Signoff's gatesim, power and IR checks on the
top are listed as pending with a reason starting 'tool:'; the own check
``make -f scripts/targets/targets.mk check-gate-sim`` (part of
``make signoff``) runs the bench on the top's final netlist with
``-fno-life`` in their place. It gives no power figure and no IR drop: the
top's power and IR have no stand-in.

The own check on the final netlist of run top-12, all twelve bench runs
with two initial states each (all ones, and random from seed 1): "PASS
gate_sim rmu_top: 24 of 24 bench runs pass". On a copy whose walker has its
walk request tied low (tests/cases/targets/gate_break.py), it fails as it
should (check-gate-sim-fails).

Not done: reducing the netlist to a small case for Verilator's authors; the
partitions' final netlists in the top's simulation (signoff and the own
check both take the partitions as RTL there; each partition's own gate
simulation passes in its signoff run).

Reduced case
------------

The fault reduces to a lane of the ingress and a ten-line sender, kept in
``tests/cases/verilator_life`` and run by ``scripts/targets/verilator_life.py``.
The case comes in two forms of the same structure, which fail alike:

- ``lane.v``: plain Verilog, with the reset register, the AND, the valid
  register (with a second load on its D net), a clock-gate latch and a
  one-bit header register on the gated clock.
- ``lane_cells.v``: the same in eight ASAP7 cells, keeping the netlist's
  names (``rst_top_q``, ``_56779_``, ``u_ingress1.in_valid``). Its cell
  models are made at run time as ``gate_sim.py`` makes them, by Yosys from
  the kit's typical Liberty, with the project's own clock-gate model.

Both are driven by ``lane_tb.sv``. On every falling edge its sender clears
``req_valid``, and in two cycles of three sets ``req_valid[1]`` and then
calls a scoreboard function of a class, as the west sender of the bench
does. A checker at the rising edge compares ``in_valid`` with what was sent.

What was cut
~~~~~~~~~~~~

- From the final netlist (252,976 lines): everything outside the D cone
  of ``u_ingress1.in_valid``, and in the cone the eleven buffers on its two
  paths and the clock tree. The reset register, the inverter,
  the AND gate and the valid register stay.
- Added: one clock gate whose enable is ``req_valid[1]``. In the top the
  bench's falling-edge processes and most registers sit in Verilator's
  'act' region (the functions that compute derived clocks). We did not
  trace which of the 67 clock gates pulls the west sender there. In the
  case this gate does it.
- From the bench: reset checks, the credit loop, the beat queue, gaps and
  lane 0. What stays is the assignment to ``req_valid[1]`` followed by a
  call that Verilator keeps as a call.

We built the case up from the structure rather than cutting the netlist
down, because a full build takes about three minutes on two cores and the
generated C++ already showed the fault. The cone alone, with a sender that
set ``req_valid`` without a call, passed. A copy of the west sender
(loop, queue and calls) in front of it failed, and its parts were then
removed one at a time.

=====================  =====  =====================================================
file                   lines  content
=====================  =====  =====================================================
lane.v                 34     4 registers, 1 latch, 1 AND
lane_cells.v           30     8 cells (3 SDFH, 3 INV, 1 AND2, 1 ICG)
lane_tb.sv             120    clock, reset, sender, checker
lane_tb_call_first.sv  117    the bench with the call ahead of the assignment
=====================  =====  =====================================================

The fault
~~~~~~~~~

Verilator's life optimisation carries ``req_valid = 0`` from the top of the
act-region function that holds the falling-edge process past the branch
that sets ``req_valid[1]``, and folds the gate's copy in that function to
a constant. The case with life on and with ``-fno-life``:

.. code-block:: text

   vlSelfRef.lane_tb__DOT__dut__DOT__in_valid_d = 0U;
   vlSelfRef.lane_tb__DOT__dut__DOT__in_valid_d =
       ((IData)(vlSelfRef.lane_tb__DOT__dut__DOT__rst_top_q)
        & ((IData)(vlSelfRef.lane_tb__DOT__req_valid) >> 1U));

The pass treats the call as opaque and drops what it has recorded for the
branch so far, the write to ``req_valid[1]`` among it, so the code after the
branch still sees the constant. A write after the call is recorded and
kept, which is why the order matters.

Both full builds with life on hold the same constant, in addition to the
nba copy noted above. The project's build has
``u_ingress1__02ein_valid__024_SDFF_PN0___DOT___10_ = 1U`` (the inverted D
of the cell model) at the end of ``act_sequent__TOP__71``, and signoff's
has ``n_so38062 = 0U`` (the AND's output in its flat netlist) in
``act_sequent__TOP__12``.

The call must come after the write. Each change below was made alone on the
plain form, with the gate_sim.py options and life on:

================================================  ==================================
change                                            bench with life on
================================================  ==================================
none                                              FAIL, 21 of 21 requests missed
no clock gate (header register on ``clk``)        PASS
one load on the D net                             PASS
D is ``req_valid[1]``, no AND                     PASS
call ahead of the assignment                      PASS
call replaced by its body, or by ``$display``     PASS
``req_valid = 2'b10`` in place of the bit write   FAIL
================================================  ==================================

With life on, ``-fno-dfg``, ``-fno-gate``, ``-fno-reorder``,
``-fno-life-post``, ``-fno-merge-cond`` and ``-fno-inline`` each still fail.
``-fno-life`` and ``-O0`` pass. Signoff's gatesim options (``--cc --main
--exe``, ``--output-groups 4``, ``--output-split-cfuncs 1000``,
``-DFUNCTIONAL``, make at ``-O1``), typed by hand from its last run's
command files onto the case, give the same result for both forms.

The runner's lines from one run on Verilator 5.046 2026-02-28 rev
conda-forge build 0 (``python3 scripts/targets/verilator_life.py``, four
builds in 22.7 s on two cores), with the build times left out:

.. code-block:: text

   PASS  verilator_life: the case reproduces with Verilator 5.046 2026-02-28 rev conda-forge build 0: the bench fails with the life optimisation on and passes with -fno-life
           rtl: life on: BENCH FAIL: 21 requests sent, 0 taken, 21 errors (21 missed requests); -fno-life: BENCH PASS: 21 requests sent, 21 taken
             life on: - Verilator: Built from 0.046 MB sources in 5 modules, into 0.052 MB in 11 C++ files needing 0.000 MB
             -fno-life: - Verilator: Built from 0.046 MB sources in 5 modules, into 0.052 MB in 11 C++ files needing 0.000 MB
           cells: life on: BENCH FAIL: 21 requests sent, 0 taken, 21 errors (21 missed requests); -fno-life: BENCH PASS: 21 requests sent, 21 taken
             life on: - Verilator: Built from 1.442 MB sources in 582 modules, into 0.054 MB in 11 C++ files needing 0.000 MB
             -fno-life: - Verilator: Built from 1.442 MB sources in 582 modules, into 0.055 MB in 11 C++ files needing 0.000 MB

The runner exits non-zero when the case does not reproduce, so a Verilator
without the fault is noticed. Given ``lane_tb_call_first.sv`` it prints
"FAIL  verilator_life: the case does not reproduce" and exits 1, as it
should.

The west sender with its calls first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the bench whose west sender calls ``bench::sb_send``
before it sets ``req_valid`` and ``req_hdr`` (the two calls moved up, no
other change) was run with ``gate_sim.py --with-life`` on the final
netlist of run top-12:

===========================  =======================  ==========================
gate_sim.py, life on         bench as it is           west sender, calls first
===========================  =======================  ==========================
test=walks, ones             FAIL, 1 request in       PASS, 419 requests,
                             flight after 6000        585 page-table reads
                             cycles
all 12 tests, 2 inits        not run                  24 of 24 pass
test=workload, ones          not run                  PASS, 4,064 requests,
                                                      320 page-table reads
===========================  =======================  ==========================

These are the figures of the ``-fno-life`` runs above. The bench's west
sender was then changed in the same way, and signoff's checks were run with
it (run gatesim-2). Any other bench process that writes a signal and then
calls a class function in the same branch can show the fault again.

Not done
~~~~~~~~

- Only 5.046 is installed, so no other Verilator was tried.
- The case has not been sent to Verilator's authors.
- The cause inside Verilator was read from the generated code and from
  published source of the life pass, not confirmed in the 5.046 source.
