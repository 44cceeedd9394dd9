top-eco-1: the top's routing with the ECO in the router's session, on a copy
=============================================================================

The route stage of run top-12 again, from its tree step's database, in a
folder of its own (the top's results were not replaced), with the ECO hook
``flow/scripts/post_routing_eco.tcl`` as ``FLOW_ROUTE_ECO`` would set it
(setup margin 3 ps, hold margin 5 ps, clock-pin slew 56 ps, slew margin
10%), on eight cores, beside the signoff runs of run top-12. This run was
the first with the hook's data-slew repair, its clock-buffer rounds and the
buffers at macro clock pins.

- Global routing and the first detailed routing repeated run top-12's: 0
  violations after the ninth pass, 168 minutes (143 in run top-12, which
  ran alone).
- The ECO's own extraction, read for each corner, before the repair:

  ==========  ===================  ===================
  corner      setup                hold
  ==========  ===================  ===================
  slow        -25.6 ps             -0.6 ps
  fast        +146.5 ps            -27.5 ps
  ==========  ===================  ===================

  Hold at the fast corner equals signoff's (run top-12, -27.5 ps at FF).
  Setup at the slow corner reads 15.7 ps worse than signoff's -9.9 ps;
  the flow's sessions time the AXI registers by the core clock and leave
  out the AXI port budgets, and the two were not compared path by path.
- Data slew: 274 nets over the limit; 66 cells resized and 297 buffers on
  272 nets.
- Clock slew: nine clock buffers upsized in two rounds, among them the
  register files' leaf buffer (127.3 ps at its output) to BUFx24, and a
  BUFx12 of its own at each register file's write-clock pin.
- Setup repair: 30 cells resized (16 of them a Vt swap); the worst endpoint
  stayed at -9.2 ps (u_slice1/scan_in[2], then the east input
  xlt_credit[0] to u_egress.xlt_credit_back[0] at -9.5 ps).
- Hold repair: 958 endpoints under the 5 ps margin; 348 hold buffers took
  the worst to +5.0 ps on the repair's estimate.
- "ECO: 733 new or resized cells, 9 clock buffers upsized, 2 added at macro
  clock pins"; legalisation moved cells 2.1 um at most.
- The detailed router's incremental passes: 7,876 violations after the
  first, against 95 on the walker's ECO (run walker-eco-2), whose repair
  changed 14 cells against the top's 733.

- The incremental passes went 7,876, 469, 230, 8, 1, 1 and 0 violations;
  the ECO with its routing and two extractions took 72 minutes.
- After the ECO, on its own extraction read for each corner:

  ==========  ===================  ===================
  corner      setup                hold
  ==========  ===================  ===================
  slow        -360.4 ps            +18.4 ps
  fast        +25.8 ps             +0.9 ps
  ==========  ===================  ===================

  Hold at the fast corner went from -27.5 to +0.9 ps, but setup at the slow
  corner from -25.6 to -360.4 ps (total -57,331 ps). The worst path, read in
  a session of its own on the ECO's database and parasitics, runs from
  scan_in[14] to u_slice3/scan_in[2] through three HB1xp67 delay cells
  that repair_design had put on the long net as wire buffers, with slews of
  204 to 316 ps. The route stage's session had not applied the flow's
  dont-use list, which bars those cells everywhere else in the flow; the
  hook now applies it before its repairs. That change has not been run.

The ECO is not used: the top's results and its views stay those of run
top-12, and ``FLOW_ROUTE_ECO`` stays empty. Not done: the final stage and
a signoff run on this database, and a second trial with the dont-use list.
