walker-10: first signoff run of the routed walker
=================================================

``signoff run signoff/rmu_walker.toml -j 4`` on the layout of run walker-9,
every mode and corner. 25 checks passed, among them DRC, LVS, equivalence,
gate simulation, electrical, clocks, crossings, power, IR, coverage and
mutants. It failed on three:

.. code-block:: text

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ptw_rsp_data[11], ptw_rsp_data[139], ...
   fail setup/func/SS: -0.003673 ns (at least 0), u_response.line_select[0]$_SDFF_PP0_/QN to u_response.line_sub_valid[0]$_DFF_P_/D; 1 of 7457 endpoints miss
   fail hold/func/FF: -0.00097 ns (at least 0), u_cache.u_leaf.sram_ce$_SDFF_PN0_/QN to u_cache.u_leaf.u_sram.u_macro/ce_in; 1 of 7457 endpoints miss
   error run: runs/signoff.csv has no row for rmu_walker

- The eight unread inputs are bit 11 of each table entry in a response
  line, which the entry format reserves. They are now allowed with that
  reason.
- Setup misses by 3.7 ps on one path through the response stage's entry
  select (22 cells, SS); hold misses by 1.0 ps at the leaf SRAM's enable
  (FF). The flow had met both with its 8 ps hold margin, since its final
  report reads one parasitics file for both corners. Both stay on the
  pending list with their figures until an ECO on the routed walker
  (run walker-eco-1) works.

Figures: cell area 3,520.7 um2, power 20.2 mW in the workload, 15,298
timed endpoints.
