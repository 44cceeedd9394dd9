handoff-6: hand-off views of A0 with the top of run top-19, and views against flat timing
=========================================================================================

``make handoff-a0`` then ``make model-vs-flat-a0`` on the A0 layouts of
runs slice-11, walker-14 and top-19 (their flow results and signoff
netlists and parasitics, the top's from its signoff run of top-19):

.. code-block:: text

   PASS  hand-off A0: 36 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 40.8 ps, 24 where the model reads better than flat

The table of the 24 comparisons is in the integration notes (section
Partition views against flat timing). Against run handoff-4, the walker's
input hold at FF reads +6.6 ps flat and +15.1 ps in its view (-3.2 and
+6.0 ps before): the closure ECO of top-19 repaired hold there with 10 ps
more uncertainty on the walker's clock pin. Its input setup at SS reads
-11.9 ps flat and +28.9 ps in its view (+14.3 and +55.2 ps before): the
hold buffer that repair put on ``ptw_req_ready`` (run flat-6). The B0
hand-off in ``build/handoff/B0`` (run handoff-5) was built from the top's
B0 on top-18 and the partitions of runs b0-8 and b0-7, and was not built
again.
