walker-eco-2: the walker's routing with the ECO in the router's session, on a copy
==================================================================================

The walker's route stage of run walker-9 again, from its tree step's
database, in a folder of its own (the walker's results were not
replaced), with the ECO in the router's session
(``POST_DETAIL_ROUTE_TCL=flow/scripts/post_routing_eco.tcl``, setup margin
3 ps, hold margin 5 ps, clock-pin slew 56 ps, as ``FLOW_ROUTE_ECO`` would
set), on four cores.

Figures from the ECO's own lines in the route log (its own extraction,
read per corner):

==========  ==================  ==================
corner      before the ECO      after the ECO
==========  ==================  ==================
SS          setup -3.7 ps,      setup +2.5 ps,
            hold +15.3 ps       hold +20.9 ps
FF          setup +160.4 ps,    setup +160.4 ps,
            hold -1.0 ps        hold +4.9 ps
==========  ==================  ==================

- Before the ECO, its figures equal the walker's signoff slack misses
  (run walker-10: setup -3.7 ps at SS, hold -1.0 ps at FF).
- Repair resized one cell (a Vt swap), swapped pins on one, and inserted
  13 hold buffers (14 endpoints under the 5 ps margin); no clock driver
  was upsized: "ECO: 14 new or resized cells, 0 clock buffers upsized".
- The detailed router went on incrementally: 95 violations after its first
  pass, 0 after the fifth.
- Time on four cores: detailed routing 104 minutes, the ECO with its
  routing 44 minutes.

Not done: the final stage, timing views and a signoff run on this
database. The walker's views that the top of run top-12 reads are those of
run walker-9, so this routing is not used yet. Taking it up means setting
``FLOW_ROUTE_ECO`` for the walker (with the thread count of this run, for
the same result) and building the top again on its views.
