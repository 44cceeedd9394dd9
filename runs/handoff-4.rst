handoff-4: hand-off views of A0 with the top of run top-18, and views against flat timing
=========================================================================================

``make handoff-a0`` then ``make model-vs-flat-a0`` on the A0 layouts of
runs slice-11, walker-14 and top-18 (their flow results and signoff
netlists and parasitics, the top's from its signoff run of top-18); 2.2
and 3.5 minutes:

.. code-block:: text

   PASS  hand-off A0: 36 files of rmu_slice, rmu_walker, rmu_top present, non-empty and as listed
   DONE  partition views against flat timing (func): 24 comparisons, largest difference 40.9 ps, 23 where the model reads better than flat

The table of the 24 comparisons is in the integration notes (section
Partition views against flat timing). Against run handoff-3, the slices'
worst input setup is positive again in both timings (view +67.9 ps, flat
+43.4 ps at SS; -20.4 and -43.8 ps before): the closure ECO's repeaters on
the slices' scan inputs. The walker's input hold at FF reads -3.2 ps flat
against +6.0 ps in its view, the walker's flat hold miss of run flat-5.
The one case where flat reads better is the slice's output setup at SS,
by 0.1 ps.
