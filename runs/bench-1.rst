bench-1: the two RTL faults on the bench, before and after the mend
===================================================================

Two faults were reported against the frozen RTL: an invalid directory
entry with any of address bits [51:47] set faulted with cause 6 in place
of cause 3, and a slice took at most four lookups in five cycles, so that
two fixed slices got 1.6 lookups a cycle. The workload test of the bench
had measured 2.00 lookups a cycle on pairs that changed slices every
cycle (0 and 1, then 2 and 3), which never gave a slice lookups in two
consecutive cycles.

Causes and mends (commit 1f3d4b6):

* ``rmu_walker_response`` made the table-address range check on an entry
  whose valid bit was clear. The check is now gated by ``step_present``.
* The credit loop of a slice queue is five cycles: a lookup on the slice's
  pins in cycle t enters S1 in t+1, ``lk_credit`` is high in t+2, steering
  registers it in t+3, and its counter lets a lookup onto the pins again
  in t+5. ``SLICE_QUEUE`` was 4, so four credits covered four of the five
  cycles. It is now 5, which gives five credits and a five-entry queue. The
  other counted resources were measured at the same rate: the phases below
  return each east credit at once, the west sender is never short of
  credits with the mend, and the 16 staging entries carry two lookups a
  cycle (an entry taken in one cycle is free again eight cycles later).

What was run
------------

The bench (commit 4d41bdf) with its new ``workload`` and
``invalid_directory`` tests, ``signoff run signoff/rmu_top.toml --only
bench -j 3``, once on the mended tree and once on a copy of the tree at
commit 6a1655c with the new bench copied in. ``workload`` caches 64
clusters, then sends 2,500 pairs to slices 0 and 1 in every cycle and
2,500 random pairs of different slices, east credits returned at once; its
figure is the lower rate. ``invalid_directory`` puts
0x0002000000123000 (bit 0 clear, bit 49 set) in the directory entry that
the walk meets at level 0, 1, 2 or 3, and once more at level 3 through the
level-3 cache.

============================  ================================  ==========================
figure                        RTL at 6a1655c                    mended RTL (1f3d4b6)
============================  ================================  ==========================
slices 0 and 1, a cycle       1.6005, latency 8 to 15           2.0000, latency 8
random pairs, a cycle         1.7851, latency 8 to 21           2.0000, latency 8
``lookups_per_cycle``         1.6005 (goal at least 1.95)       2.0000
sender short of west credits  617 and 295 cycles                0 and 0
invalid entry, levels 0 to 3  fault, cause 6 at every level     fault, cause 3 at every level
bench                         FAIL (workload, invalid entries)  PASS, 15 of 15
============================  ================================  ==========================

Then ``--only bench,coverage,mutants -j 3`` at every level on the mended
tree: bench, coverage and mutants pass. The mend changed the walker's
mutant draw, which took mutant 10 (a walk-cache SRAM address bit stuck at
0); with the earlier bench the walker's check fell to 25 of 30 (26 needed).
Two sections were added, every index bit of the walk caches (in
``walks``) and a block on every walk context while its leaf line is held
(in ``shootdown``), and they kill mutants 10 and 25.

==============  ==================  ============  ==================
level           lines / branches    mutants, all  mutants, control
==============  ==================  ============  ==================
``rmu_top``     99.71% / 99.60%     30 of 30      19 of 20 (92)
``rmu_slice``   100% / 100%         30 of 30      17 of 20
``rmu_walker``  100% / 100%         27 of 30      17 of 20
==============  ==================  ============  ==================

Not checked: the random phase runs on one seed, the count of cycles short
of west credits is printed and not judged, and the invalid-entry test sets
bit 49 alone of bits [51:47].
