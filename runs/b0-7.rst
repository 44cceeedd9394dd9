b0-7: walker B0 with register drivers in the touch-up
=====================================================

``make b0-rmu_walker``, four cores, on the final layout of run walker-14,
at commit d3ac929. Against run
b0-5, whose round it repeats:

* the round's slew step aims at the 70 ps limit again
  (``B0_SLEW_MARGIN_rmu_walker = 0``; run b0-6 at 68.6 ps did not converge
  in routing);
* the touch-up stage gives register drivers a faster threshold voltage
  too (clock gates still keep their cells): in run b0-5 six
  register-driven nets stayed at 70.1 to 70.6 ps because the stage skipped
  registers;
* the round's stage no longer takes the touch-up script as an input.

The round ran as in run b0-5, to the same counts and the same routing:

.. code-block:: text

   B0 before, fast: setup 166.4 ps, hold -2.2 ps
   B0 before: 18 hold endpoints under 0, 92 data nets over 70 ps, worst data slew 80.5 ps
   ECO slew: ... (92 nets, one buffer each)
   [INFO RSZ-0032] Inserted 44 hold buffers.
   B0: 137 new, resized or moved cells, 274 nets to route again
   [ERROR DRT-1231] Pin u_response.line_data\[342\]$_DFF_P_/SE does not have access point
   B0: net8308 loses its wires after DRT-1231 on u_response.line_data\[342\]$_DFF_P_/SE
   violations after each pass: 3772, 1251, 1013, 421, 241, 146, 122, 121, 121, 39, 12, 8, 8, 1, 1, 1, 0

Stage times: round 65.4 minutes, touch-up 1.0, final 1.3, views 0.8.

The touch-up read 39 data nets over 69 ps on the routed layout's own
extraction in its first round and one in its second, and swapped 39
drivers, 22 of them registers:

.. code-block:: text

   B0 touch-up, round 1: _03594_ at 70.6 ps, u_response.line_data[140]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   B0 touch-up, round 1: _03257_ at 70.2 ps, block_key[8]$_DFF_P_ from SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL
   B0 touch-up, round 1: net10121 at 90.7 ps, hold10122 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
   B0 touch-up, round 2: net10121 at 74.9 ps, hold10122 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   B0 touch-up: 39 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 44.9 ps, hold 18.4 ps
   B0 after, fast: setup 165.5 ps, hold 1.5 ps
   B0 after: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 69.7 ps
   PASS  ECO changes of rmu_walker: 173 of 23156 instances changed, 0.75% (at most 3%): 136 added, 0 removed, 37 resized, 0 moved

Signoff
-------

``signoff run signoff/rmu_walker_b0.toml -j 3 --record``, 13.5 minutes,
with the pending row of run b0-5's slew miss removed first:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed        (slew/func/SS: 0 pins over; worst _27834_/A 0.06973 ns (at most 0.07))
   PASS  slack        36 of 36 items passed
   PASS  lock, placement, grid, size, structure, crossings, design, lvs, parasitics, corners, equiv, routing,
         macros, bench, clocks, constrained, exceptions, sdc, power, coverage, rtl, ir, gatesim (24 of 24), drc,
         mutants, goals
   SIGNOFF PASS rmu_walker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.037102 hold_slack_ns=0.002196 die_area_um2=9490.4 power_mw=20.229

The freeze's check passes with the registers' threshold voltages swapped:
the swap keeps each register's name, place and pins.

=====================================  ==================  ==================
figure                                 b0-5                b0-7
=====================================  ==================  ==================
signoff verdict                        FAIL (electrical)   PASS
setup at SS (signoff)                  +37.1 ps            +37.1 ps
hold at FF, 10 ps uncertainty          +2.2 ps             +2.2 ps
worst data slew at SS (signoff)        70.57 ps            69.73 ps
instances changed                      151 (0.65%)         173 (0.75%)
drivers swapped by the touch-up        17                  39 (22 registers)
=====================================  ==================  ==================
