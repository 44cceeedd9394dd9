walker-eco-1: ECO on the routed walker, stopped in detailed routing
===================================================================

A scripted ECO stage was tried on the router's database of run walker-9
(5_3_fillcell.odb), on four cores. It read the walker, extracted it with
the platform's rules and read the result once for each corner, and then
ran repair_timing for setup (3 ps margin) and hold (5 ps margin), with only
new and resized cells free to move.

- Timing on that extraction equalled the signoff run walker-10 to the
  0.1 ps: setup -3.7 ps at SS, hold -1.0 ps at FF.
- Repair found 2 setup and 14 hold endpoints; it swapped one cell's Vt and
  inserted 13 hold buffers; legalisation moved 14 cells, 8 um at most, and
  31 nets lost their wires.
- A first attempt crashed in repair_timing (signal 11 in the global
  router's net callback) when no global route had been made in the
  session; a global_route before global_route -start_incremental cured it.
- detailed_route in the fresh session read guides for every net (238,924)
  and routed all of them again: 412,603 violations at 30% of the first
  iteration and 659,031 at 60%, after 15 minutes. It was stopped.

The stage was taken out of the flow again. The router repairs
incrementally only within the session that routed the level, so the next
attempt puts the same repair in the route stage's own session after
detailed routing, which reruns the routing of every level.
