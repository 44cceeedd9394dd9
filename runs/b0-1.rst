b0-1: the slice's B0 on its signed-off A0 layout
================================================

``make b0-rmu_slice`` on the final layout of run slice-10 (signed off),
four cores: the copy, the extraction and one ECO round with B0's
constraints (hold uncertainty 10 ps, data slew 70 ps), the touch-up, the
flow's final steps on the ``b0`` variant, the views and the change count.

.. code-block:: text

   B0 before, fast: setup 148.8 ps, hold 1.5 ps
   B0 before: 0 hold endpoints under 0, 7 data nets over 70 ps, worst data slew 73.6 ps
   B0: 68 new, resized or moved cells, 133 nets to route again
   B0 touch-up, round 1: res_hdr[63] at 69.7 ps, output504 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   B0 after: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 68.8 ps
   PASS  ECO changes of rmu_slice: 71 of 16155 instances changed, 0.44% (at most 3%): 65 added, 0 removed, 6 resized, 0 moved

Signoff, ``signoff/rmu_slice_b0.toml`` with ``--record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
figure                 A0 (slice-10)   B0
=====================  ==============  ==============
hold uncertainty       5 ps            10 ps
hold at FF             +3.0 ps         +1.3 ps
setup at SS            +26.3 ps        +26.3 ps
worst data slew (SS)   73.6 ps         68.8 ps
instances changed      none            0.44%
=====================  ==============  ==============

Signoff's frozen check counts 65 cells added, 6 resized, 2 moved and 156
nets rerouted.

The own count takes a cell that was both resized and moved as resized
only, so it reports no move where signoff's frozen check counts two. The
A0 run that B0 started from was the byte-identical trial of slice-10's
route stage; the stage was then run again from slice-10's own database,
with the same result.
