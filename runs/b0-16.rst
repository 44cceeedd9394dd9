b0-16: the walker's B0 round on walker-16, slew buffers sized to 48 ps
======================================================================

``make b0-rmu_walker`` on the final database of run walker-16 (mended
RTL), three cores, beside the top's routing stage on twelve, with the
round of commit b3088b8 (the walker's new slew buffers sized to 48 ps on
placement estimates, ``B0_SLEW_SIZE``). Round and detailed routing 204.9
minutes (the router 195.0 minutes, 28 passes), touch-up 2.2, final 2.9
and views 1.9 minutes.

Round and routing
-----------------

.. code-block:: text

   B0 before, slow: setup 52.0 ps, hold 13.5 ps
   B0 before, fast: setup 160.2 ps, hold 0.3 ps
   B0 before: 0 hold endpoints under 0, 81 data nets over 70 ps, worst data slew 80.7 ps
   B0: 81 slew buffers, 31 upsizing steps
   [INFO RSZ-0032] Inserted 7 hold buffers.
   B0: 88 new, resized or moved cells, 176 nets to route again

Router violations by pass: 2,354, 1,043, 846, 429, 370, 312, 252, 229,
187, 159, 112, 106, 83, 78, 73, 72, 30, 30, 5, 4, 4, then 1 for six
passes, then 0 (run b0-15: 2,397, 940, 865, ... in 28 passes as well).
The first pass's 2,354 violations lie on M1 to M6 (shorts 899,
end-of-line keep-out 645, metal spacing 448, cut spacing 158, end-of-line
125, recheck 79).

.. code-block:: text

   B0 routed, slow: setup 52.6 ps, hold 19.6 ps
   B0 routed, fast: setup 159.9 ps, hold 1.5 ps
   B0 routed: 0 hold endpoints under 0, 7 data nets over 70 ps, worst data slew 73.9 ps

Routed, the worst data slew is 73.9 ps on a register's output, where
run b0-15 read 86.9 ps behind one of the round's BUFx4 slew buffers: no
slew buffer of the round's is over 70 ps on the routed extraction.

Touch-up and the first signoff
------------------------------

The touch-up swapped 35 drivers to a faster threshold voltage and read
one data net over 70 ps at the end (70.8 ps, worst of all nets).
``signoff run signoff/rmu_walker_b0.toml -j 3 --record`` (own output
folder, 31 minutes), with the pending row of run b0-15's slew miss
removed, since a probe of the touched layout's nets (on the routed
extraction, every pin of each net) read none over 69.0 ps:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 553 s
         fail slew/func/SS: 1 pins over; worst ptw_req_line[31] 0.07083 ns (at most 0.07)
         fail slew/shift/SS: 1 pins over; worst ptw_req_line[31] 0.07083 ns (at most 0.07)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL rmu_walker_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup +52.5 ps at SS and hold +1.5 ps at FF; drc, lvs, frozen,
equivalence, bench, coverage, mutants, gatesim, clocks and IR pass.

Cause: the one pin over is the output port ``ptw_req_line[31]``, driven
by the A0 port buffer ``place6244`` (BUFx4, LVT). The touch-up read a
port's slew from the port object, which read 62.0 ps, where the net's
load pin for the port, with the port's load, reads 70.8 ps as signoff
does (a probe on the touched database with the routed extraction: driver
pin 62.1 ps, port object 62.0 ps, load pin 70.8 ps). The probe before the
signoff run read pins alone, and so missed the port too. The touch-up now
reads every load pin of a net, ports included (``eco/b0_touchup.tcl``);
the round's own slew step already did.

Touch-up again
--------------

``make b0-rmu_walker`` again (touch-up, final and views; the round and
its routing are unchanged):

.. code-block:: text

   B0 touch-up, round 1: ptw_req_line[31] at 70.8 ps, place6244 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   B0 touch-up: 40 drivers swapped to a faster threshold voltage
   B0 touched, slow: setup 52.5 ps, hold 19.6 ps
   B0 touched, fast: setup 159.9 ps, hold 1.5 ps
   B0 touched: 0 hold endpoints under 0, 0 data nets over 70 ps, worst data slew 69.0 ps
   PASS  ECO changes of rmu_walker: 128 of 23557 instances changed, 0.54% (at most 3%): 88 added, 0 removed, 40 resized, 0 moved

Four output ports' buffers took SLVT (``ptw_req_line[13]``, ``[25]``,
``[31]``, ``[39]``), 40 swaps against the first touch-up's 35.

Signoff
-------

``signoff run signoff/rmu_walker_b0.toml -j 3 --record`` again (own output
folder, 30 minutes):

.. code-block:: text

   slack setup/func/SS | 0.052505 ns (at least 0)
   slack hold/func/FF | 0.001531 ns (at least 0), u_response.result_domain[6]$_DFF_P_/QN to g_walk[1].u_context.domain[6]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst _27184_/A 0.06902 ns (at most 0.07)
   clocks port_skew/func/SS/core_clk | 0.04237 ns (at most 0.05)
   ir drop/VDD | 0.42743 % (at most 1)
   ir drop/VSS | 0.38014 % (at most 1)
   power total | 19.86 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS rmu_walker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own B0 checks on this layout (``make check-targets LEVEL=rmu_walker``
with the B0 settings of ``check-targets-b0``): cell mix passes (SLVT 9.2%
of 23,643 cells, hold buffers 4.99% of cell area, utilization 53.9%
against 54 +/- 1), clock slew passes (worst 53.4 ps in func at SS, at
most 60 ps), and scan shift passes (4 of 4 chains shift 3,676 cycles of
flush and pattern unchanged). The port-skew listing was not read for
this run; signoff's clock check passes at 42.4 ps.

The final layout (``flow/scripts/image.tcl`` on the B0 database, run from
the command line with ``RMU_IMAGE_ROUTED=1``):

.. image:: ../doc/images/rmu_walker_b0_final.png
