walker-17: the walker rebuilt from the committed files on an empty build folder
===============================================================================

``make flow-rmu_walker-abstract flow-rmu_walker-image`` at commit 11d0158
on an empty ``build/`` (the build folder of runs walker-16 and b0-16 was
gone), eight cores, beside the slice's flow and B0 round on four. Stage
times: synthesis 2.5, floorplan 2.8, placement 10.3, tree 2.7, routing
168.7, closure ECO 0.1, final 2.0 and views 1.3 minutes.

Every stage repeated run walker-16: the router's violations after each
pass (11,333, 2,666, 2,226, 401, 100, 21, 2, ..., 0), the routing ECO's
readings and edits, the closure ECO's two clock buffers to RVT

.. code-block:: text

   ECO before, slow: setup 52.4 ps, hold 18.4 ps
   ECO: 11 new or resized cells, 7 slew buffers by the extraction, 0 clock buffers upsized, 0 added at macro clock pins
   CLOSURE: 2 clock buffers between u_cache.u_table.u_write_gate.u_icg and u_cache.u_table.word_data\[29\]$_DFF_P_ swapped to RVT

and every signoff figure. The routed picture, ``build/flow/rmu_walker/final.png``,
has the same SHA-256 as ``doc/images/rmu_walker_final.png`` of run
walker-16. ``signoff run signoff/rmu_walker.toml -j 4 --record``, 22
minutes beside the top's placement (it wrote the same figures to
``runs/signoff.csv``):

.. code-block:: text

   slack setup/func/SS | 0.051977 ns (at least 0), g_walk[0].u_context.entry[2]$_DFF_P_/QN to u_response.line_sub_valid[2]$_DFF_P_/D
   slack hold/func/FF | 0.005291 ns (at least 0), g_walk[9].u_context.stale_held$_SDFF_PP0_/QN to block_wait[9]$_SDFF_PN0_/SI
   electrical slew/func/SS | 0 pins over; worst ptw_req_line[5] 0.08075 ns (at most 0.09)
   ir drop/VDD | 0.42743 % (at most 1), 2.99 mV at clock_macro_buffer_08889 (20.088, 98.82)
   ir drop/VSS | 0.38014 % (at most 1), 2.66 mV at clock_macro_buffer_18890 (20.088, 54.27)
   clocks port_skew/func/SS/core_clk | 0.042624 ns (at most 0.05), ...; 0 of 885 port registers over
   power total | 19.86 mW on the run test=workload, mode func, corner TT
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS rmu_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate simulation ran the bench's test list of commit 509eb92 on this
netlist. Own checks and margins (``make check-targets LEVEL=rmu_walker``,
``make margins LEVEL=rmu_walker``):

.. code-block:: text

   PASS  cell mix of rmu_walker: SLVT 9.2% of 23555 cells (at most 25), hold buffers 4.99% of cell area, 2396 cells (under 8), utilization 53.8% (54 +/- 1)
   PASS  clock slew of rmu_walker: worst 53.3 ps in func/slow at g_walk[12].u_context.line[30]$_DFF_P_/CLK (at most 60 ps)
   PASS  scan shift of rmu_walker: 4 of 4 chains shift 3676 cycles of flush and pattern unchanged (flops 911/911/911/908)
   MARGIN rmu_walker fast: 0 endpoints under 5 ps of hold slack
   MARGIN rmu_walker slow: 81 data nets between 70 and 90 ps of slew

The walker's B0 round (three cores, about 3.5 hours) is not run again in
this record; it needs more time than was left before this work was
landed.
