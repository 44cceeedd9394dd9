b0-15: the walker's B0 round on walker-16
=========================================

The B0 round (``make b0-rmu_walker``) on the final database of run
walker-16 (mended RTL), three cores (commit abd5949), beside the top's
routing on twelve: round and detailed routing 226 minutes (the router
217.4 minutes, 28 passes), touch-up, final and views about 10 minutes.
Its first start on four cores (b0-15-start-1) was stopped after three
passes.

Round and routing
-----------------

.. code-block:: text

   B0 before, slow: setup 52.0 ps, hold 13.5 ps
   B0 before, fast: setup 160.2 ps, hold 0.3 ps
   B0 before: 0 hold endpoints under 0, 81 data nets over 70 ps, worst data slew 80.7 ps
   B0: 81 slew buffers, 0 upsizing steps
   [INFO RSZ-0032] Inserted 7 hold buffers.
   B0: 88 new, resized or moved cells, 176 nets to route again

Router violations by pass: 2,397, 940, 865, 436, 384, 261, 227, 195, 115,
113, 111, 104, 96, 96, 28, 28, 10, 10, 3, 3, 3, then 1 for six passes,
then 0. The round's router routes every signal net again from its guides
(see the B0 scripts), so its time is about that of a full detailed route.

.. code-block:: text

   B0 routed, slow: setup 53.2 ps, hold 19.7 ps
   B0 routed: 0 hold endpoints under 0, 6 data nets over 70 ps, worst data slew 86.9 ps
   B0 touch-up: 38 drivers swapped to a faster threshold voltage
   B0 touch-up, round 1: net8573 at 86.9 ps, eco_slew_buffer_8011574 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   B0 touched: 0 hold endpoints under 0, 1 data nets over 70 ps, worst data slew 78.1 ps
   PASS  ECO changes of rmu_walker: 125 of 23557 instances changed, 0.53% (at most 3%): 88 added, 0 removed, 37 resized, 0 moved

Signoff
-------

``signoff run signoff/rmu_walker_b0.toml -j 3 --record`` (own output
folder):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst wire8572/A 0.07811 ns (at most 0.07), g_walk[5].u_context.key[4]$_DFF_P_/SE 0.0771 ns (at most 0.07)
         fail slew/shift/SS: 6 pins over; worst wire8572/A 0.07811 ns (at most 0.07), g_walk[5].u_context.key[4]$_DFF_P_/SE 0.0771 ns (at most 0.07)
   slack setup/func/SS | 0.053059 ns (at least 0)
   slack hold/func/FF | 0.001568 ns (at least 0), u_response.result_domain[6]$_DFF_P_/QN to g_walk[1].u_context.domain[6]$_DFF_P_/D
   clocks port_skew/func/SS/core_clk | 0.042415 ns (at most 0.05)
   ir drop/VDD | 0.42743 % (at most 1)
   ir drop/VSS | 0.38014 % (at most 1)
   SIGNOFF FAIL rmu_walker_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes (drc, lvs, frozen, equivalence, bench, coverage,
mutants, gatesim, slack at every corner and mode, clocks, IR). The six
pins are all on one net, ``net8573``, a branch of the scan enable's
buffer tree: the A0 buffer ``wire8574`` (BUFx16f) drove it with eight
SE pins and two BUFx16f inputs (``wire8572``, ``load_slew8573``), and the
round put its half-way buffer ``eco_slew_buffer_8011574`` (BUFx4) in front
of all ten loads (nets and cells read by a probe with ``odb`` on the final
database).

Cause and change
----------------

The slew step sizes its new buffers on placement estimates, against its
own 70 ps target on the walker. A probe of the round up to placement (the
same inputs, stopped before routing) printed each buffer's estimated
worst load slew at BUFx4; against the routed extraction of the final
layout, the 38 buffers that the estimates read over 26 ps read up to 1.38
times as much and up to 18.4 ps more when routed, 4.7 ps more on average.
``eco_slew_buffer_8011574`` read 68.5 ps estimated, just under the
target, and 86.9 ps routed. Commit b3088b8 lets a level size its new slew
buffers to a tighter estimate (``B0_SLEW_SIZE``), the walker's to 48 ps,
so that routing should leave them under 66.5 ps. The same probe with it
gave 31 upsizing steps and the same 88 changed cells; the round has not
yet been routed with it.

Not run on this layout: the own B0 checks (cell mix, clock slew, scan
shift, port skew), since signoff already failed and the round will be
made again.
