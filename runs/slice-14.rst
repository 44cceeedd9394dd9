slice-14: the slice rebuilt from the committed files on an empty build folder
=============================================================================

``make flow-rmu_slice-abstract flow-rmu_slice-image`` at commit 11d0158 on
an empty ``build/`` (the build folder of runs slice-13 and b0-14 was gone),
four cores, beside the walker's flow on eight. Stage times: synthesis 1.8,
floorplan 2.7, placement 11.9, tree 2.1, routing 77.0, final 2.5 and views
0.9 minutes.

Every stage repeated run slice-13: the router's violations after each
pass (4,827, 444, 288, 1, 0), the routing ECO's readings and edits

.. code-block:: text

   ECO before, slow: setup 4.8 ps, hold 22.0 ps
   ECO: 33 new or resized cells, 5 slew buffers by the extraction, 5 clock buffers upsized, 0 added at macro clock pins

and every signoff figure. ``signoff run signoff/rmu_slice.toml -j 3
--record``, 22 minutes; it wrote ``runs/signoff.csv`` again with the same
figures, so the file is unchanged:

.. code-block:: text

   slack setup/func/SS | 0.017776 ns (at least 0), sd_go$_SDFF_PN0_/QN to u_queue.ring_valid[2]$_SDFF_PN0_/D
   slack hold/func/FF | 0.00625 ns (at least 0), fill_entry[45] to fill_entry_q[45]$_DFFE_PP_/D
   electrical slew/func/SS | 0 pins over; worst s2_kind[1]$_DFF_P_/D 0.07955 ns (at most 0.09)
   ir drop/VDD | 0.63329 % (at most 1), 4.43 mV at clkbuf_4_14_0_clk_regs (113.292, 42.12)
   ir drop/VSS | 0.634 % (at most 1), 4.44 mV at clock_macro_buffer_28397 (44.82, 98.55)
   clocks port_skew/func/SS/core_clk | 0.0094713 ns (at most 0.05), ...; 0 of 660 port registers over
   power total | 55.47 mW on the run test=workload, mode func, corner TT
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS rmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate simulation ran the bench's test list of commit 509eb92, with the
reset rounds after completion errors, on this netlist. Own checks and
margins (``make check-targets LEVEL=rmu_slice``, ``make margins
LEVEL=rmu_slice``):

.. code-block:: text

   PASS  cell mix of rmu_slice: SLVT 7.1% of 16984 cells (at most 25), hold buffers 1.94% of cell area, 644 cells (under 10), utilization 52.8% (52 +/- 1)
   PASS  clock slew of rmu_slice: worst 55.6 ps in func/slow at clkbuf_leaf_85_clk_regs/A (at most 60 ps)
   PASS  scan shift of rmu_slice: 4 of 4 chains shift 2556 cycles of flush and pattern unchanged (flops 631/631/631/630)
   MARGIN rmu_slice fast: 0 endpoints under 5 ps of hold slack
   MARGIN rmu_slice slow: 25 data nets between 70 and 90 ps of slew

The routed picture, ``build/flow/rmu_slice/final.png``, has the same SHA-256
as ``doc/images/rmu_slice_final.png`` of run slice-13.
