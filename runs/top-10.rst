top-10: east strip 16 um, global routing ends with 266 overflow
===============================================================

As run top-9, with the east strip beside the walker widened from 6 to
16 um. Eight cores; placement 20.1 minutes, the tree step 7.5.

- Tree step, setup: 85 endpoints left, worst -42.9 ps at the AXI clock
  gate's enable (``u_clock_div.u_gate.u_icg/ENA``).
- Tree step, hold: 6,052 endpoints under the 8 ps margin. Repair's last
  progress row shows 8,297 buffers and its summary line says 5 inserted
  (RSZ-0032); it stopped with RSZ-0064, worst -223.1 ps at
  ``u_axi.s_axi_rdata[9]/SI``, a scan path into the AXI registers, whose
  generated clock takes the slow corner's latency at the fast one in the
  flow's two-corner session. The difference between the two buffer counts
  was not looked into.
- Global routing finished in 10.3 minutes with 266 overflow (GRT-0116), so
  the route stage failed. None of it is in the spine or the east strip any
  more: all of it lies at x 440 to 520 um near the north edge, over the
  walker's north-west corner, on the AXI ports (``s_axi_rdata`` 170 of the
  nets named, ``s_axi_awaddr`` 46, ``s_axi_wdata`` 27). By layer: M2 159,
  M3 63, M4 27, M5 8, M7 6, M6 3.

==========  =====================  ===========================================
run         overflow               where
==========  =====================  ===========================================
top-8       9,826 at pass 20       spine 7,931, over the walker 1,813
top-9       1,451 at pass 20       east strip and the walker's north-east
top-10      266 at the end         AXI ports at the walker's north-west corner
==========  =====================  ===========================================

Next: the AXI ports come off the walker, onto the north edge west of it,
where the top has horizontal layers.
