b0-17: the slice's B0 round rebuilt on run slice-14
===================================================

``make b0-rmu_slice`` on the final database of run slice-14, commit
11d0158 (B0 scripts of run b0-16), four cores, about 40 minutes beside the
walker's flow. The round, its touch-up and its signoff repeated run b0-14
line for line:

.. code-block:: text

   B0 after, slow: setup 12.0 ps, hold 20.4 ps
   B0 after, fast: setup 161.7 ps, hold 4.3 ps
   PASS  ECO changes of rmu_slice: 188 of 16988 instances changed, 1.11% (at most 3%): 167 added, 0 removed, 21 resized, 0 moved

``signoff run signoff/rmu_slice_b0.toml -j 4 --record``, 28 minutes (it
wrote the same figures to ``runs/signoff.csv``):

.. code-block:: text

   figures: ... cell_area_um2=2432.3 wire_length_um=1.231e+05 power_mw=55.495 period_ns=1 setup_slack_ns=0.012012 hold_slack_ns=0.004485 timed_endpoints=11326 ...
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own B0 checks (``check-targets`` and ``port-skew`` with the B0
variables):

.. code-block:: text

   PASS  cell mix of rmu_slice: SLVT 7.1% of 17151 cells (at most 25), hold buffers 2.07% of cell area, 691 cells (under 10), utilization 53.0% (52 +/- 1)
   PASS  clock slew of rmu_slice: worst 55.9 ps in func/slow at clkbuf_leaf_85_clk_regs/A (at most 60 ps)
   PASS  scan shift of rmu_slice: 4 of 4 chains shift 2556 cycles of flush and pattern unchanged (flops 631/631/631/630)
   PASS  port-register skew of rmu_slice: furthest from the mean 9.5 ps in func/SS/core_clk (window 50 ps)
