gatesim-2: signoff's gate simulation, power and IR of the top with the bench's sender reordered
==============================================================================================

Run gatesim-1 traced the failure of signoff's gate simulation on the top's
final netlist to Verilator 5.046's life optimisation, and its reduced case
(``tests/cases/verilator_life``) showed that the fault needs a write
followed by a class function call in the same branch. The bench's west
sender did exactly that: it set ``req_valid`` and ``req_hdr`` and then
called ``bench::sb_send``. The sender now calls the scoreboard first and
then drives the link. The call only records the request, so the stimulus
and the checks are unchanged.

What was run
------------

signoff's ``gatesim``, ``power`` and ``ir`` checks of the top, on the
final layout of run top-12 (the copy kept with the partitions' final
views of runs slice-8 and walker-9), with a configuration that differs
from ``signoff/rmu_top.toml`` only in those paths, three cores
(``--only gatesim,power,ir -j 3``). The partitions' own signoff reports
were not beside it, so signoff counted the slices' power from their views
only and says that power and IR are estimates.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  power        3 of 3 items passed, 720 s
   FAIL  ir           0 of 2 items passed, 1558 s
           fail drop/VDD: 3.1913 % (at most 2), 22.3 mV at u_replay.u_rf_lo.u_macro (521.718, 26.736)
           fail drop/VSS: 5.1501 % (at most 2), 36.1 mV at u_replay.u_rf_lo.u_macro (521.718, 26.736)
   figures: power_mw=56.974

======================  ===========================  ============================
check on run top-12     bench of run gatesim-1       sender reordered
======================  ===========================  ============================
gatesim, final netlist  0 of 12 tests pass           24 of 24 items pass
power                   error: workload not idle     56.97 mW at TT (workload)
ir                      error: no workload power     VDD 3.19%, VSS 5.15%
======================  ===========================  ============================

The drop
--------

The drop is local. Away from the register files' corner the worst cell
reads 9.1 mV on VDD (1.3%) and 4.9 mV on VSS (0.7%), with medians of 1.6
and 1.8 mV. Both register files (4 mW each, the specification's figure)
and the rows between them read 25 to 36 mV on VSS. Their current reaches
the nearest VSS bump over about 16 um of a 1.6 um M9 strap at 0.4 ohm a
square (about 4 ohm for 11 mA). The top's grid now has the M8 and M9 mesh
at 12.5 um in place of 25 um, and M5, M6 and M7 straps over the register
files; the run after it is top-13.

Follow-up
---------

- The 'tool:' rows for the top's gatesim, power and IR leave the pending
  list; the IR miss stands in its own row until run top-13's signoff.
- ``check-gate-sim``, the project's own build that stood in for signoff's
  gate simulation, leaves ``make signoff``, since signoff's check now runs;
  it stays as a make target for investigations (``--with-life``).
  ``check-verilator-life`` stays in ``make signoff``: it shows whether the
  installed Verilator still has the fault that the sender's order avoids.
