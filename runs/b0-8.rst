b0-8: slice B0 again on the current B0 scripts
==============================================

``make b0-rmu_slice``, four cores, on the final layout of run slice-11, at
commit 0fa7679. The B0 round's script had changed since run b0-2
(repair_design made optional and left on for the slice, the placed
database saved before routing, the DRT-1231 handler), so the slice's
stage ran again. It came out as in run b0-2:

.. code-block:: text

   B0 before: 0 hold endpoints under 0, 7 data nets over 70 ps, worst data slew 73.6 ps
   B0: 132 new, resized or moved cells, 250 nets to route again
   violations after each pass: 388, 55, 47, 1, 1, 0
   B0 after, slow: setup 18.3 ps, hold 22.1 ps
   B0 after, fast: setup 148.7 ps, hold 5.0 ps
   B0 after: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 67.7 ps
   PASS  ECO changes of rmu_slice: 132 of 16155 instances changed, 0.82% (at most 3%): 129 added, 0 removed, 3 resized, 0 moved

Stage times: round 12.0 minutes, touch-up 0.7, final 1.2, views 0.6.

``signoff run signoff/rmu_slice_b0.toml -j 4 --record``, 9.2 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed   (setup/func/SS +26.4 ps, hold/func/FF +1.3 ps)
   PASS  electrical   13 of 13 items passed   (slew/func/SS: 0 pins over; worst res_hdr[70] 0.06768 ns (at most 0.07))
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
