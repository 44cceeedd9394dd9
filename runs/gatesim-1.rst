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
