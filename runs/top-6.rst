top-6: the top on the routed partitions, stopped in the clock tree step
=======================================================================

The top was built from synthesis on the views of runs slice-8 and walker-9
(routed, one corner a session), eight cores. Synthesis, floorplan and
placement passed (placement 25.7 minutes). Two attempts at the clock tree
step, then trial sessions on the placed database, on three and four cores:

==============================================  ================================================
seen                                            cause and change
==============================================  ================================================
DPL-0036 on clkbuf_3_5_1 and clkbuf_3_7_1       the flow's legalisation after the tree has no
after the tree                                  hook; every legalisation from the tree on now
                                                moves cells out of the channels and off the
                                                partitions first (legalise.tcl)
hold repair found 12,474 endpoints, worst       the AXI clock, made on its gate's output, hid the
-766 ps at u_axi.w_full/SI; stopped             AXI registers from the tree builder (CTS-0179 on
                                                250 pins), which put 23 delay buffers ahead of
                                                the gate: 1185 ps of AXI clock latency. The AXI
                                                clock is now made after the tree
core registers' clock from 300 to 794 ps        the H-tree's branch points fell on the
(FF, placement parasitics)                      partitions; moved to their edges, they left
                                                detours of up to 200 um (clkbuf_3_7_1 at the
                                                north edge, four wire buffers back to the east
                                                region). The trunk is now laid by hand along the
                                                spine (clock_trunk.tcl)
==============================================  ================================================

Trial sessions, placement parasitics, both corners loaded:

==========================  =============  =============  ================
figure                      stock tree     AXI clock      AXI clock after
                                           after the tree the tree, trunk
==========================  =============  =============  ================
core register clock, FF     300 to 794 ps  300 to 794 ps  224 to 283 ps
AXI register clock          1185 ps        598 to 1194    566 to 1079
worst hold                  -802 ps        -330 ps        -263 ps
worst setup                 not read       -263 ps        -131 ps
==========================  =============  =============  ================

The AXI figures and the worst hold (core to AXI registers) are read with
both corners loaded, where a generated clock's latency takes the slow
corner's delays at the fast one; signoff reads one corner at a time. With
the trunk, the tree builder builds trees under the four taps and the 69
clock gates only, and the partitions' clock pins hang on the trunk one or
two stages from the spine's centre.
