b0-5: the walker's B0 round routed, six nets left at 70.1 to 70.6 ps
====================================================================

``make b0-rmu_walker``, four cores, on the final layout of run walker-14,
with the round of run b0-4 (slew step by the extraction to 70 ps, hold to
2 ps, no ``repair_design``) and the DRT-1231 handler that reads the
router's output:

.. code-block:: text

   B0 before, fast: setup 166.4 ps, hold -2.2 ps
   B0 before: 18 hold endpoints under 0, 92 data nets over 70 ps, worst data slew 80.5 ps
   [INFO RSZ-0032] Inserted 44 hold buffers.
   B0: 137 new, resized or moved cells, 274 nets to route again
   [ERROR DRT-1231] Pin u_response.line_data\[342\]$_DFF_P_/SE does not have access point
   B0: net8308 loses its wires after DRT-1231 on u_response.line_data\[342\]$_DFF_P_/SE
   detailed routing, violations after each pass: 3772, 1251, 1013, 421, 241, 146, 122, 121,
     121, 39, 12, 8, 8, 1, 1, 1, 0
   B0 routed: 0 hold endpoints under 0, 13 data nets over 70 ps, worst data slew 90.7 ps
   B0 touch-up: 17 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 44.9 ps, hold 18.4 ps
   B0 after, fast: setup 165.5 ps, hold 1.5 ps
   B0 after: 0 hold endpoints under 0, 6 data nets over 70 ps, worst data slew 70.6 ps
   PASS  ECO changes of rmu_walker: 151 of 23156 instances changed, 0.65% (at most 3%): 136 added, 0 removed, 15 resized, 0 moved

The round's stage took 64 minutes, ten of them in the routing that
DRT-1231 stopped. Signoff, ``signoff/rmu_walker_b0.toml``, four cores
(without ``--record``, so its record check fails as well):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 118 s
           fail slew/func/SS: 23 pins over; worst _17233_/B 0.07057 ns (at most 0.07), _17868_/B 0.07056 ns (at most 0.07)
   figures: ... setup_slack_ns=0.037102 hold_slack_ns=0.002196 ...
   SIGNOFF FAIL rmu_walker_b0 (not signed off): 28 passed; failed: electrical, record

Every other check passes, the frozen check among them. The six nets over
70 ps on signoff's parasitics at SS are each driven by a register's QN
(``u_response.line_data[401]`` 70.57 ps, ``[140]`` 70.55, ``[373]`` 70.45,
``g_walk[1].u_context.key[36]`` 70.40, ``block_key[8]`` 70.21,
``u_response.line_data[53]`` 70.10), which the touch-up stage does not
swap, since the freeze keeps registers' cells. The round now aims its slew
step at 68.6 ps (2% below the limit) for the walker: run b0-6.
