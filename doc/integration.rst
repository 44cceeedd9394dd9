Integration notes
=================

These notes are for the chip team that places ``rmu_top``, one for each of
the four fabric ports. The ports, headers, registers and order rules are in
the interface description. What follows is what the chip around the block
must provide and what it gets.

Clocks
------

* ``clk`` is the core clock, 1.0 GHz. The block builds its own tree from the
  port.
* ``axi_clk_en`` is the one-in-two enable that the chip's clock controller
  also uses for its own AXI divider. It must be timed on ``clk`` (500 ps input
  budget) and must keep toggling through reset. The block gates ``clk`` with
  it, so the AXI registers rise on the edges on which the chip's AXI clock
  rises. The AXI master must use that same clock.
* There is no asynchronous clock inside the block, and no crossing to
  constrain at the chip level except ``rst_n``.

Reset
-----

* ``rst_n`` is asynchronous in and synchronized inside. Hold it low for at
  least 16 cycles of ``clk`` with ``clk`` and ``axi_clk_en`` running.
* The west sender, the east receiver and the memory behind ``ptw_`` must be
  reset with the block. The west sender starts from zero credits, and the
  memory discards every outstanding page-table read before ``rst_n`` is
  released.
* The west credits come back about 260 cycles after reset, once the caches
  are clear. The AXI port answers from the first AXI cycle after reset.

Timing budgets at the ports
---------------------------

Budgets are counted from the mean clock arrival at the block's port
registers, as the chip's own constraints should count them.

=============================  =============  ==============
ports                          input delay    output delay
=============================  =============  ==============
``req_``                       400 ps         500 ps
``xlt_``, ``cpl_``, ``ptw_``   450 ps         500 ps
``axi_clk_en``                 500 ps
``s_axi_``, ``irq``            900 ps         900 ps
every port, shift mode         40% of 5 ns    40% of 5 ns
=============================  =============  ==============

``s_axi_`` and ``irq`` are timed against ``axi_clk``. Every other port is
timed against ``clk``. Ports are driven by a cell no stronger than BUFx4 and
see a load of up to 10 fF.

Test
----

* ``test_mode`` = 1 opens every clock gate and holds the internal reset
  inactive. ``scan_en`` = 1 shifts.
* There are 32 chains: 0 to 15 through the four slices (four each), 16 to
  19 through the walker and 20 to 31 through the top's own logic. Each holds
  at most 1,000 flops. The scan flops have only an inverting output, so a
  chain inverts every stage.
* Shift runs at 200 MHz.

Floorplan and power
-------------------

* The block is a rectangle of about 2.2:1, long side west to east. Request
  pins are on the west edge; translated requests, completions and the
  page-table port on the east edge; AXI and ``irq`` on the north edge; clock,
  reset, test and scan pins on the south edge.
* Signals use M1 to M7. The power grid goes up to M9 and is fed from a 50 um
  bump array over the block. The static drop inside the block is held to 2%
  at the top and 1% in each partition.

Views
-----

The hand-off views of each level are built by the Makefile: netlist, GDS,
LEF, Liberty for each corner, SPEF and SDC. The Liberty of a partition is
written from an SDC without a driving cell, one corner a session, because
with several corners loaded the fast view took the slow clock-to-output.
Memory timing rests on the SRAMs' typical-only views with a 10% derate, so
every timing figure of the block is an estimate in that respect.
