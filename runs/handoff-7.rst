handoff-7: hand-off views of A0 with the top of run top-20, and views against flat timing
=========================================================================================

``make handoff-a0`` then ``make model-vs-flat-a0`` on the A0 layouts of
runs slice-11, walker-14 and top-20 (their flow results and signoff
netlists and parasitics, the top's from its signoff run of top-20):

.. code-block:: text

   PASS  hand-off A0: 36 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 40.7 ps, 24 where the model reads better than flat

The table of the 24 comparisons is in the integration notes (section
Partition views against flat timing). Against run handoff-6, the walker's
input setup at SS reads +14.5 ps flat and +55.2 ps in its view (-11.9 and
+28.9 ps before): top-20's closure ECO no longer put a hold buffer on
``ptw_req_ready``. The walker's input hold at FF reads +2.2 ps flat and
+10.4 ps in its view (+6.6 and +15.1 ps before): the hold margin now
covers the ``ptw_rsp`` ports alone; the worst walker hold flat is now at
``u_read.sent_valid`` (which input its path comes from was not traced).
The partitions' layouts are those of handoff-6; the top's layout is the
change.
