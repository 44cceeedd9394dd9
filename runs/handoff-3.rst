handoff-3: hand-off views of A0 with the top of run top-16, and views against flat timing
==========================================================================================

``make handoff-a0`` then ``make model-vs-flat-a0`` on the A0 layouts of
runs slice-11, walker-14 and top-16 (their flow results and signoff
netlists and parasitics); the top's files were written again, the
partitions' were as in run handoff-2:

.. code-block:: text

   PASS  hand-off A0: 36 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 41.7 ps, 20 where the model reads better than flat

The table of the 24 comparisons is in the integration notes (section
Partition views against flat timing). Against run handoff-2, the slices' worst input
setup is now negative in both timings (view -20.4 ps, flat -43.8 ps at
SS): the top's setup miss of run top-16 at the slices' scan inputs. The
walker's input hold at FF reads -2.2 ps flat against +7.3 ps in its view,
the walker's flat hold miss of run flat-4.
