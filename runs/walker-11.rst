walker-11: the walker's signoff run with --record
=================================================

The layout of run walker-9 again, after the reserved entry bits were
allowed (run walker-10) and the two slack misses were put on the pending
list, with ``--record``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 25 s
   OPEN  slack        33 of 36 items passed, 309 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rmu_walker (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three open slack items are setup at SS (-3.7 ps) and hold at FF in both
modes (-1.0 ps), each on the pending list.

Own checks on the same layout: clock slew at most 49.9 ps (pass), scan
shift of all four chains (pass), cell mix missing hold buffers (8.38% of
cell area) and utilization (57.5%), both on the pending list; 13 endpoints
under 5 ps of hold slack at FF and 80 data nets at 70 to 90 ps at SS.
