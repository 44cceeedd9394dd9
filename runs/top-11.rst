top-11: AXI port cells below the walker; M7 over a partition is full to the global router
=========================================================================================

As run top-10, with two changes to the top's placement hooks (commits
"Top: cells over a partition leave it to the north or south only" and
"Top: the AXI pins stand on the east edge below the walker during global
placement"): during global placement the AXI pins stood on the east edge
below the walker and were put on M7 over it before the first
legalisation, and the cells on their nets were set in each pin's column
below the walker. Eight cores.

A first start placed the AXI port buffers with only the first change: 52
of the 103 cells on AXI port nets still stood in the strip east of the
walker, level with it, where the timing-driven global placer had put them
(they lay over no obstacle, so nothing moved them). It was stopped in the
tree step, and the second change was made.

Placement, 22.7 minutes: the 103 AXI port cells stood below the walker in
their pins' columns, and the AXI block below the walker (x 538 to 568 um,
y 134 to 150 um; in run top-10 a tenth of it had stood in the east strip
up to y 229 um).

Tree step, 9.0 minutes (its report, read with report_checks on
``4_cts.odb`` and placement parasitics at SS):

- Setup, 91 endpoints left after repair, worst -187.3 ps, all at AXI
  registers. ``u_axi.fault_held[26]`` to ``u_axi.fault_log[26]`` (core
  clock to AXI clock) runs through 25 hold buffers: the flow, with both
  corners loaded, gave the AXI clock the slow corner's latency up to its
  gate at the fast corner too, saw hold misses on core-to-AXI paths, and
  filled them. At SS the AXI registers' clock came at 427 ps and the core
  registers' at 559 ps.
- Setup at ``u_axi.fault_held[*]``, -177.2 ps: ``axi_clk_en`` from its pin
  in the middle channel on the south edge to the AXI block, 284.3 ps in
  one wire (``place45514``).
- Hold: 5,133 endpoints, 8,353 hold buffers, repaired to the 8 ps margin
  (in the flow's two-corner view).

Global routing, 12.1 minutes: 122 overflow (GRT-0116; M2 86, M3 14, M4 16,
M5 1, M6 5), all of it AXI nets (``s_axi_rdata`` 92 of the named sources,
``s_axi_wdata`` 90) at the walker's north-west and north-east corners.
Each AXI net left its M7 pin on M6 in the gcell row above the walker and
ran along the north edge to the east channel or the east strip, and back
below the walker. No net was routed down M7 over the walker.

Probe of the global router (openroad on this run's ``4_cts.odb``, every
signal net but the AXI nets removed, the platform's layer settings,
``global_route``): 9 overflow with 103 nets, M7 demand 24 tracks over the
whole die. The router's gcell map read M7 over the walker (502, 200 um)
and over a slice (300, 200 um) as full (capacity 9, usage 9), against
3 of 9 in the spine; with the walker instance removed, M7 over its area
read 4 of 9. The walker's abstract obstructs M1 to M6 only. Destroying the
master's M6 obstruction in the probe session changed neither M6 nor M7
there; whether the router read the master's obstructions after that was
not checked, so the reason inside the router is not known. In effect the
global router takes M7 over a partition as blocked, and a pin over a
partition cannot be reached.

Next (run top-12): the AXI pins on M5 on the north edge above the strip
east of the walker (the same probe: 0 overflow), the AXI phase enable on
the south edge below the east region, and the tree step's repair with the
AXI clock taken out, so that the AXI registers are timed by the core
clock through their gate, corner by corner.

Hold buffers of run top-10's tree step, by the pin at the end of each
chain of hold buffers (``4_cts.odb`` of run top-10): egress scan inputs
2,356, staging scan inputs 1,735, AXI scan inputs 1,012, AXI data inputs
489, walker ``ptw_rsp_data`` inputs 398, ingress scan inputs 332, other
data and logic inputs about 1,000; 8,302 in all. Most are on scan shift
paths between flops under different clock-gate branches and taps.
