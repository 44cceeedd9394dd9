walker-11: the walker's signoff run with --record
=================================================

The layout of run walker-9 again, after the reserved entry bits were
allowed (run walker-10) and the two slack misses were put on the pending
list, with ``--record``:

.. code-block:: text

   PASS  structure
   FAIL  slack        33 of 36 items passed (setup -3.7 ps at SS, hold -1.0 ps at FF; on the pending list)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rmu_walker (not signed off): 26 passed; open: slack

Own checks on the same layout: clock slew at most 49.9 ps (pass), scan
shift of all four chains (pass), cell mix missing hold buffers (8.38% of
cell area) and utilization (57.5%), both on the pending list; 13 endpoints
under 5 ps of hold slack at FF and 80 data nets at 70 to 90 ps at SS.
