bench-2: a lost reset of the search table's out-of-range register
=================================================================

This run puts a one-line fault on the bench before and after its new
test: in ``rmu_slice_table``, the reset branch no longer clears
``out_of_range``, the register that marks a completion whose entry index
lies beyond the table. The fault shows at the ports of ``rmu_top`` only
when a reset starts while that register is set: the register then keeps
its value through the reset, and in the first cycle after it the slice
raises ``cpl_error``, so ``IRQ_STATUS.cpl_error`` is set with no
completion since the reset. Without a reset at that cycle the register is
rewritten in the cycle after it is set, and the fault changes nothing.
Every run of the bench at commit be3a42a passes with the fault (below),
so none of them resets the RMU in that cycle.

The test added (commit 509eb92) is a third part of ``test=reset_axi``,
beside the resets during command and fault-event transfers. In each of
twelve rounds, port 0 sends a completion of an entry beyond slice 0's
table and port 1 one of an idle entry, whose zero count refuses it. The
reset then starts 0 to 11 cycles later; at 0 it starts a quarter cycle
after the edge at which the RMU samples the completions (the east link
may send in no later cycle), and the synchronized reset reaches the
slices at the edge after the table has registered both. After the reset,
bits 4 to 1 of ``STATUS`` and all of ``IRQ_STATUS``, ``CTRL``,
``SD_KEY_LO`` and ``FAULT_INFO`` must read zero and ``irq`` must be low;
then only ``cpl_error`` is enabled, and 20 cycles later
``IRQ_STATUS.cpl_error`` must still be clear.

What was run
------------

``signoff run signoff/rmu_top.toml --only design,bench`` and the same
with ``signoff/rmu_slice.toml`` (the slice is tested where it stands, in
the top's bench), on copies of the tree in which line 84 of
``rmu_slice_table`` was replaced by an empty statement. The bench at
commit be3a42a was run on one copy and the bench of commit 509eb92 on
the other. A third copy, with ``second_select``'s reset removed in the
same branch (line 83), shows that the idle-entry completion on port 1
is caught as well. The RTL of the project is unchanged.

===========================  ======================  ========================
RTL                          bench at be3a42a        bench at 509eb92
===========================  ======================  ========================
as committed                 PASS (CI at be3a42a,    PASS, 15 of 15
                             not run here)
line 84 reset removed        PASS, 15 of 15 (top     FAIL (top and slice):
                             and slice)              reset_axi
line 83 reset removed        not run                 FAIL (top and slice):
                                                     reset_axi
===========================  ======================  ========================

Both failures read, in ``run.test=reset_axi.log``::

  ERROR cycle 31031: register 020 reads 00000010, expected 00000000 (mask ffffffff)
  ERROR cycle 31095: completion error, reset 0 cycles after the completion: IRQ_STATUS.cpl_error is 1

The run goes on to its end (34,668 cycles) with these two errors alone,
so only offset 0 fails; at the later offsets the reset clears the error
in the registers it has reached.

Then ``make -j3 function`` (lock, design, bench, coverage and mutants at
every level, four cores each) on commit 509eb92. All pass; the figures
are those of bench-1:

==============  ==================  ============  ==================
level           lines / branches    mutants, all  mutants, control
==============  ==================  ============  ==================
``rmu_top``     99.71% / 99.60%     30 of 30      19 of 20 (92)
``rmu_slice``   100% / 100%         30 of 30      17 of 20
``rmu_walker``  100% / 100%         27 of 30      17 of 20
==============  ==================  ============  ==================

The bench's twelve runs took 4.1 s of simulation together
(``rtl_simulation_s``), ``reset_axi`` 0.96 s of it.

Not run: gate simulation with the new test, since no final netlist was
built here; it runs in each level's signoff. The reported fault is not in
signoff's mutant draw at any level, so the draw's figures above do not
count it. The draw's survivors (slice 100, 101 and 108; walker 5, 6,
18, 97, 100 and 102; top 92) were not read here.
