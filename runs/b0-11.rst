b0-11: the partitions' B0 rounds again, with the round reading what signoff reads
=================================================================================

``make b0-rmu_slice b0-rmu_walker``, four cores each, on the A0 layouts
of runs slice-11 and walker-14 (unchanged): the walker at commit ed3637b,
the slice's last start at commit 1c141d2 (``B0_PORT_SLEW`` 56 ps).
The top's B0 waits for the top's A0 closure run (top-19), which its round
starts from.

Cause
-----

Run b0-10 showed that the round timed otherwise than signoff, in three
ways that apply to every level:

* ``eco/b0_load.tcl`` read the B0 SDC before the extraction. The port
  budgets count from the register whose clock arrives nearest the mean
  (``at_mean_arrival``), which the SDC picks when it is read, so the round
  picked it on clock arrivals without parasitics.
* The round's new nets had no parasitics (EST-0027 in every level's log):
  its half-way slew buffers were sized on wire-load models, and on the
  top's layout the worst slew pins at signoff sat behind them.
* The touch-up stage mends routed slew by a faster driver; a net driven
  by an input port has none to change.

Changes (``eco/b0_load.tcl``, ``eco/b0_eco.tcl``, ``eco/b0.mk``)
----------------------------------------------------------------

* The extraction is read at each corner before the SDC; the round prints
  the register its budgets count from.
* Placement estimates are made and the extraction is read again over
  them, so the round's new and changed nets are estimated from placement
  and every other net keeps its extraction (the top's closure ECO does
  the same). A probe on the slice's A0 layout read five nets on the
  extraction alone, on the estimates, and on the extraction read over the
  estimates: the last gave the extraction's figures (``_00151_`` 67.7 ps,
  64.7 ps on the estimates).
* Each new half-way slew buffer is upsized, within its threshold voltage,
  while a pin that it drives reads over the target on those estimates.
* Input port nets that the A0 extraction reads over ``B0_PORT_SLEW`` get
  a buffer half-way to their loads. Both this step and the slew step read
  every net before any buffer goes in.
* The top's round (not yet run on these scripts) repairs hold at the
  walker's inputs with 22 ps of uncertainty on the walker's clock pin in
  its own session, in place of run b0-10's earlier input budgets on the
  ``ptw_rsp`` ports; the B0 SDC no longer holds an ECO-only block. The
  top's B0 steps all read the R and SL cell LEFs (b0-10 gave them to the
  GDS step alone); the top's margins are now 5% on slew and 2 ps on hold.

Starts
------

Slice, first start (commit ed3637b's scripts before the port step):
149 cells changed, and after routing one data net over 70 ps,
``fill_entry[54]`` at 72.0 ps, driven by its input port: 59.3 ps on A0's
extraction, 9.9 fF of wire there and 12.3 fF after the round's routing.
The touch-up stage swapped nothing (a port has no cell to swap).

Two further starts of both levels were stopped within minutes while the
port step was added and its order settled (no result). The slice's start
with the port step at 60 ps buffered ``fill_entry[27]``, ``[29]`` and
``[47]`` and routed ``fill_entry[54]`` to 72.0 ps again (186 cells
changed); its slew step read 99 nets over 66.5 ps, as the probe above
reads them on the extraction (the first start read 63; why was not
found). With ``B0_PORT_SLEW`` at 56 ps for the slice (nine ``fill_entry``
nets from 56.0 to 64.1 ps on its A0 layout), the last start:

.. code-block:: text

   B0: budgets of core_clk count from u_table.g_entry[9].stored_key[34]$_DFFE_PP_/CLK
   B0 before, slow: setup 26.2 ps, hold 11.5 ps
   B0 before, fast: setup 144.2 ps, hold -2.0 ps
   B0 before: 6 hold endpoints under 0, 7 data nets over 70 ps, worst data slew 73.6 ps
   B0: 99 slew buffers, 1 upsizing steps
   B0: 9 input port nets over 56 ps buffered
   B0: 188 new, resized or moved cells, 326 nets to route again
   B0 routed: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 68.4 ps
   B0 touch-up: 0 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 27.7 ps, hold 22.5 ps
   B0 after, fast: setup 143.9 ps, hold 5.0 ps
   PASS  ECO changes of rmu_slice: 188 of 16155 instances changed, 1.16% (at most 3%): 185 added, 0 removed, 3 resized, 0 moved

Walker (the port step at 60 ps; it has no input port net over 50 ps on
its A0 layout, so 56 ps would read alike), one start:

.. code-block:: text

   B0: budgets of core_clk count from block_key[7]$_DFF_P_/CLK
   B0 before, slow: setup 39.2 ps, hold 17.1 ps
   B0 before, fast: setup 170.9 ps, hold 0.2 ps
   B0 before: 0 hold endpoints under 0, 92 data nets over 70 ps, worst data slew 80.5 ps
   B0: 92 slew buffers, 0 upsizing steps
   B0: 0 input port nets over 60 ps buffered
   B0: 97 new, resized or moved cells, 194 nets to route again
   violations after each pass: 3238, 1198, 1052, 344, 172, 104, 67, 20, 18, ... 0 (13 passes)
   B0 touch-up: 39 drivers swapped to a faster threshold voltage
   B0 after, slow: setup 25.5 ps, hold 18.3 ps
   B0 after, fast: setup 170.8 ps, hold 2.1 ps
   B0 after: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 69.3 ps
   PASS  ECO changes of rmu_walker: 128 of 23156 instances changed, 0.55% (at most 3%): 97 added, 0 removed, 31 resized, 0 moved

Read against run b0-7 (SDC before the extraction): the walker's "before"
hold at FF reads +0.2 ps where it read -2.2 ps (18 endpoints under 0
then, none now), so the reference register alone moved the round's
reading by 2.4 ps.

Signoff
-------

``signoff run signoff/rmu_slice_b0.toml -j 2 --record`` (beside the top's
closure run):

.. code-block:: text

   slack setup/func/SS | 0.027442 ns (at least 0), rst_n to u_table.second_select[0]$_SDFF_PN0_/D
   slack output_setup/func/SS | 0.041454 ns (at least 0), s3_column_entry1[0]$_DFF_P_/QN to scan_out[3]
   slack hold/func/FF | 0.005007 ns (at least 0), s2_lookup[31]$_DFF_P_/QN to u_queue.ring_data[0][18]$_DFFE_PP_/SI
   electrical slew/func/SS | 0 pins over; worst _20129_/A 0.06843 ns (at most 0.07)
   ir drop/VSS | 0.63657 % (at most 1)
   SIGNOFF PASS rmu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
slice B0               b0-8            b0-11
=====================  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS          +26.4 ps        +27.4 ps
hold WNS, FF           +1.3 ps         +5.0 ps
worst data slew, SS    67.7 ps         68.4 ps
instances changed      0.82%           1.16%
=====================  ==============  ==============

``signoff run signoff/rmu_walker_b0.toml -j 2 --record`` (beside the
top's closure run):

.. code-block:: text

   slack setup/func/SS | 0.025492 ns (at least 0), g_walk[15].u_context.entry[2]$_DFF_P_/QN to u_response.line_sub_valid[5]$_DFF_P_/D
   slack output_setup/func/SS | 0.077749 ns (at least 0), g_walk[15].u_context.line[5]$_DFF_P_/QN to scan_out[1]
   slack hold/func/FF | 0.001892 ns (at least 0), sd_key[3] to block_key[3]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst ptw_req_id[2] 0.06927 ns (at most 0.07)
   ir drop/VDD | 0.43143 % (at most 1)
   SIGNOFF PASS rmu_walker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
walker B0              b0-7            b0-11
=====================  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS          +37.1 ps        +25.5 ps
hold WNS, FF           +2.2 ps         +1.9 ps
worst data slew, SS    69.73 ps        69.27 ps
instances changed      0.75%           0.55%
=====================  ==============  ==============

The walker's setup WNS fell by 11.6 ps with the round's budgets counting
from another register (``block_key[7]``, picked on the extraction); the
path named is internal (``g_walk[15].u_context.entry[2]`` to
``u_response.line_sub_valid[5]``), not read further.

Own checks on these layouts (``make check-targets`` and ``port-skew`` for
each partition with the B0 settings of ``check-targets-b0``; the top's B0
waits for its round):

.. code-block:: text

   PASS  cell mix of rmu_slice: SLVT 8.6% of 16336 cells (at most 25), hold buffers 2.25% of cell area, 711 cells (under 10), utilization 52.1% (52 +/- 1)
   PASS  clock slew of rmu_slice: worst 55.9 ps in func/slow at clkbuf_leaf_57_clk_regs/A (at most 60 ps)
   PASS  scan shift of rmu_slice: 4 of 4 chains shift 2416 cycles of flush and pattern unchanged (flops 596/596/596/593)
   PASS  port-register skew of rmu_slice: furthest from the mean 11.4 ps in func/SS/core_clk (window 50 ps)
   PASS  cell mix of rmu_walker: SLVT 8.6% of 23251 cells (at most 25), hold buffers 5.04% of cell area, 2396 cells (under 8), utilization 53.4% (54 +/- 1)
   PASS  clock slew of rmu_walker: worst 52.8 ps in func/slow at g_walk[14].u_context.line[17]$_DFF_P_/CLK (at most 60 ps)
   PASS  scan shift of rmu_walker: 4 of 4 chains shift 3676 cycles of flush and pattern unchanged (flops 911/911/911/908)
   PASS  port-register skew of rmu_walker: furthest from the mean 12.5 ps in func/SS/core_clk (window 50 ps)
