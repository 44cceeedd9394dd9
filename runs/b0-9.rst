b0-9: the top's B0 round on top-18, two starts, neither finished
================================================================

``make b0-rmu_top``, twelve cores, on the final layout of run top-18,
with the B0 partitions of runs b0-8 (slice) and b0-7 (walker). No B0
database of the top came out of either start.

First start (commit 1c06de9: the extraction's slew step alone, the
default margins of 5% slew and 5 ps hold), stopped before routing had
gone far:

.. code-block:: text

   B0 before, slow: setup -17.3 ps, hold 16.0 ps
   B0 before, typical: setup 135.6 ps, hold 5.8 ps
   B0 before, fast: setup 200.7 ps, hold -1.8 ps
   B0 before: 7 hold endpoints under 0, 300 data nets over 70 ps, worst data slew 87.1 ps
   ECO slew: ... (620 nets over 66.5 ps, one buffer each)
   [INFO RSZ-0094] Found 33 endpoints with setup violations.
   [INFO RSZ-0051] Resized 21 instances: 7 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0046] Found 1320 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1267 hold buffers.
   B0: 1905 new, resized or moved cells, 3801 nets to route again

1,905 changed cells are over the 3% that the B0 count allows (the base
is the start database's instances without fill and taps, about 57,800 at
the top, so about 1,730). The hold margin of 5 ps, which the partitions
keep for flat timing, took in every endpoint under 10 ps of A0 slack: the
A0 hold repair left many endpoints just above its own 5 ps margin.

Second start (``B0_HOLD_MARGIN_rmu_top = 1``, ``B0_SLEW_MARGIN_rmu_top = 2``
in ``eco/b0.mk``; the top's own hold passes flat timing as it does alone,
run flat-5):

.. code-block:: text

   ECO slew: ... (377 nets over 68.6 ps, one buffer each)
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   final |       0 |      16 |        0 |      0 |     0 |    +0.0% |    2.040 | ...          (setup WNS +2.0 ps after repair, slow)
   [INFO RSZ-0051] Resized 16 instances: 7 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0046] Found 33 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.                          (hold +1.0 ps after repair)
   [INFO FLW-0917] 7 cells moved out of the channels and partitions.
   B0: 423 new, resized or moved cells, 845 nets to route again
   Completing 40% with 2205 violations.   (first pass of detailed routing, 7.6 minutes in)
   Out of memory: Killed process 30899 (openroad.bin) total-vm:28597076kB, anon-rss:27702024kB

423 changed cells is 0.7% of the top. The router was killed by the
kernel's out-of-memory killer 7.6 minutes into its first pass: it held
27.7 GB, and the top's A0 signoff run beside it (three jobs, about 14 GB
in its OpenROAD sessions) took the rest of the machine's 47 GB. The top's
B0 round needs the machine to itself in its routing (its A0 closure ECO
peaked at 29.3 GB). The round takes about two and a half hours with its
routing, so a third start did not fit in the session.

"B0 before, slow: setup -17.3 ps" is read with the B0 partitions' views
and the B0 constraints on the A0 layout; the A0 signoff of the same
layout, with A0's views, meets setup (run top-18). The round's setup
repair met it by resizing (+2.0 ps on its estimates). Which partition
view moves the paths was not read.
