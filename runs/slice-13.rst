slice-13: the slice of the mended RTL, routed again with the ECO's new nets estimated
=====================================================================================

As run slice-12 (RTL commit 1f3d4b6, five-entry lookup queue), with the
routing ECO's new and changed nets estimated from placement under the
extraction (``flow/scripts/post_routing_eco.tcl``). Only the routing stage
and the stages after it ran again; routing took 81.2 minutes on four cores,
beside the walker's routing on eight and a CI rehearsal.

The ECO made the same slew and clock steps as in slice-12 and then
repaired setup on the estimates, with 22 threshold-voltage swaps, one
upsize and one buffer:

.. code-block:: text

   ECO before, slow: setup 4.8 ps, hold 22.0 ps
   ECO: 33 new or resized cells, 5 slew buffers by the extraction, 5 clock buffers upsized, 0 added at macro clock pins
   ECO after, slow: setup 17.8 ps, hold 23.2 ps

Signoff, the full run with ``--record`` on three cores:

.. code-block:: text

   slack setup/func/SS | 0.017776 ns (at least 0), sd_go$_SDFF_PN0_/QN to u_queue.ring_valid[2]$_SDFF_PN0_/D
   slack hold/func/FF | 0.00625 ns (at least 0), fill_entry[45] to fill_entry_q[45]$_DFFE_PP_/D
   electrical slew/func/SS | 0 pins over; worst s2_kind[1]$_DFF_P_/D 0.07955 ns (at most 0.09)
   ir drop/VDD | 0.63329 % (at most 1), 4.43 mV at clkbuf_4_14_0_clk_regs (113.292, 42.12)
   ir drop/VSS | 0.634 % (at most 1), 4.44 mV at clock_macro_buffer_28397 (44.82, 98.55)
   clocks port_skew/func/SS/core_clk | 0.0094713 ns (at most 0.05), ...; 0 of 660 port registers over
   power total | 55.47 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS rmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks and margins on this layout, with signoff's parasitics:

.. code-block:: text

   PASS  cell mix of rmu_slice: SLVT 7.1% of 16984 cells (at most 25), hold buffers 1.94% of cell area, 644 cells (under 10), utilization 52.8% (52 +/- 1)
   PASS  clock slew of rmu_slice: worst 55.6 ps in func/slow at clkbuf_leaf_85_clk_regs/A (at most 60 ps)
   PASS  scan shift of rmu_slice: 4 of 4 chains shift 2556 cycles of flush and pattern unchanged (flops 631/631/631/630)
   MARGIN rmu_slice fast: 0 endpoints under 5 ps of hold slack
   MARGIN rmu_slice slow: 25 data nets between 70 and 90 ps of slew

=====================  ============  ============  ============
signoff figure         slice-11      slice-12      slice-13
=====================  ============  ============  ============
RTL                    before mend   mended        mended
verdict                PASS          FAIL          PASS
setup WNS, SS          +26.3 ps      -4.3 ps       +17.8 ps
hold WNS, FF           +3.0 ps       +6.7 ps       +6.3 ps
worst data slew, SS    n/r           n/r           79.6 ps
IR drop VDD / VSS      0.64%         n/r           0.63 / 0.63%
power, TT              54.6 mW       55.5 mW       55.5 mW
cells                  16,151        16,983        16,984
utilization            52.0%         52.8%         52.8%
=====================  ============  ============  ============

(n/r: not recorded here.) The five-entry queue adds one 139-bit entry to
each slice; the outline is unchanged (die 15,753 um2).
