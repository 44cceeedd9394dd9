b0-13: the slice's B0 round on the mended RTL's slice
=====================================================

The B0 round (``make b0-rmu_slice``, scripts as in run b0-12) on the final
database of run slice-13, four cores: round 32.3 minutes, touch-up 1.6,
final 2.4. The walker's and the top's rounds were not run (their A0
layouts of the mended RTL were not made in this run).

.. code-block:: text

   B0 before, slow: setup 17.8 ps, hold 18.2 ps
   B0 before: 0 hold endpoints under 0, 25 data nets over 70 ps, worst data slew 79.6 ps
   B0: 127 slew buffers, 2 upsizing steps
   B0: 295 new, resized or moved cells, 549 nets to route again
   B0 routed, slow: setup -19.2 ps, hold 20.3 ps
   B0 touched: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 66.9 ps
   PASS  ECO changes of rmu_slice: 296 of 16988 instances changed, 1.74% (at most 3%): 238 added, 0 removed, 58 resized, 0 moved

Signoff of ``signoff/rmu_slice_b0.toml`` with ``--record`` on three cores:

.. code-block:: text

   fail setup/func/SS: -0.019187 ns (at least 0), u_queue.ring_valid[0]$_SDFF_PN0_/QN to u_table.g_entry[15].count[0]$_SDFF_PN0_/D; 11 of 5508 endpoints miss, by 0.08858 ns in all
   slack hold/func/FF | 0.004364 ns (at least 0), lk_hdr[115] to u_queue.input_data[115]$_DFFE_PP_/D
   electrical slew/func/SS | 0 pins over; worst _16307_/A3 0.06688 ns (at most 0.07)
   ir drop/VDD | 0.637 % (at most 1)
   SIGNOFF FAIL rmu_slice_b0 (not signed off): 28 passed; failed: slack

Own B0 checks: clock slew 55.6 ps, scan shift 4 of 4 chains and port-register
skew 9.2 ps pass; cell mix fails on utilization, 53.0% against 52 +/- 1
(SLVT 7.3%, hold buffers 2.06%).

The round's setup repair read +3.4 ps on its placement estimates, and the
routed layout reads -19.2 ps on the same queue-to-search-table paths that
set the A0 slice's worst slack. The earlier RTL's slice kept 26.3 ps of
setup at A0 and lost 10 ps in its round (run b0-11); the five-entry queue
leaves 17.8 ps, which the 127 slew buffers of the 70 ps limit and the
reroute more than use. Not yet traced: which of the round's buffers sit on
those paths, and why the estimates read 22.6 ps better than the routed
extraction.
