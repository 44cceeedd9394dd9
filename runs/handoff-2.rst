handoff-2: hand-off views of A0 on the rebuilt partitions, and views against flat timing
=========================================================================================

``make handoff-a0 -j 2`` then ``make model-vs-flat-a0`` on the A0 layouts
of runs slice-11, walker-14 and top-14 (their flow results and signoff
netlists and parasitics), 4.9 minutes in all:

.. code-block:: text

   PASS  hand-off A0: 36 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 52.1 ps, 24 where the model reads better than flat

The table of differences is in the integration notes (section Partition
views against flat timing). Against run handoff-1 the largest input setup
gap grew from 43.6 to 52.1 ps (the slice at SS, where flat timing reads
-7.5 ps behind the top's long scan nets, as in run flat-3), and the hold
gaps stayed between 5.9 and 14.2 ps. The top's run top-14 is not signed
off, so this hand-off is no release.
