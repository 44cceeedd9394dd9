top-19: the closure ECO with the clock port's buffer in the mouth and hold margin at the walker's inputs
========================================================================================================

``make flow-rmu_top-final flow-rmu_top-image`` at commit ed3637b (the
stage script as run). Every stage before the closure ECO is run top-16's,
unchanged; the stage starts from top-16's routed database
``5_route.odb``, as in runs top-17 and top-18.

Cause
-----

Two own checks missed on run top-18's layout:

* Clock slew, 64.5 ps at SS at ``clock_port_buffer47738/A``: the clock
  port's buffer stood at the middle channel's north end, beside the
  trunk's relay, so the port drove the channel's 100 um itself.
* Flat timing, hold -3.2 ps at FF at the walker's response registers
  behind the top's ``ptw_rsp_data`` ports (run flat-5). A probe on
  top-18's signoff netlist and extraction (run b0-10's record) read the
  walker's timing view 6.7 to 11.0 ps better than flat timing on every
  one of the 504 ``ptw_rsp_data`` paths.

Besides, the stage read the routing stage's written SDC, whose port
budgets count from the register that the tree step picked; signoff picks
it again on the final layout.

Changes to the stage
--------------------

* The routed database, the extraction at each corner, and then the top's
  own constraints, read as signoff reads them (the budgets now count from
  ``u_staging.g_entry[11].data[107]``). Setup at SS before any change
  reads -19.5 ps where the written SDC read -36.3 ps in top-18; hold at
  FF reads +2.8 ps in both.
* The clock port's buffer moves into the middle channel's mouth, on the
  channel's middle line (at the port's own x, inside the west partition's
  2 um halo, a trial saw ``channels.tcl`` move it back 101.7 um), and a BUFx12
  repeater goes half-way along the channel to the relay: driving the
  channel alone, the buffer left the relay's input at 113.0 ps on
  placement estimates and 63.4 ps on global-route estimates in a trial.
* Hold at the walker's inputs is repaired with 15 ps of uncertainty on
  the walker's clock pin, the constraints' 5 ps and 10 ps for the view's
  optimism. OpenSTA's pin uncertainty takes the clock's place at every
  check arc of that pin; a probe on top-18's signoff netlist read
  ``ptw_rsp_data[295]`` at +2.85 ps with 10 ps there against +7.85 ps
  with the constraints alone. On that probe 282 of the walker's 667
  timed inputs read under 15 ps of hold slack at FF.
* The mouth rule for a port in a channel now tests whether the direct
  line runs through a channel blockage (in top-18, ``scan_in[28]``'s first
  buffer, at the east channel's edge, sent its net up the channel and
  back).

.. code-block:: text

   CLOSURE: budgets of core_clk count from u_staging.g_entry[11].data[107]$_DFF_P_/CLK
   CLOSURE before, slow: setup -19.5 ps, hold 20.6 ps
   CLOSURE before, fast: setup 165.4 ps, hold 2.8 ps
   CLOSURE: 24 data nets over 81.0 ps on the extraction and 6 other port nets in the channels, 120 repeaters in all
   CLOCK PORT: clock_port_buffer47738 (BUFx12_ASAP7_75t_L) from (280.75, 102.73) to the mouth at (285.87, 3.51) um, mouth y 0.81 to 6.21 um
   CLOCK PORT: closure_clock_port_repeater55017 (BUFx12_ASAP7_75t_L) at (285.87, 53.26) um before clock_port_relay47739/A
   [INFO RSZ-0094] Found 140 endpoints with setup violations.
   [INFO RSZ-0051] Resized 44 instances: 21 up, 1 up match, 0 down, 22 VT
   CLOSURE with the walker's hold uncertainty, fast: setup 207.9 ps, hold -5.8 ps
   [INFO RSZ-0046] Found 381 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 381 hold buffers.
   CLOSURE after the repairs (changed nets estimated), slow: setup 10.4 ps, hold 20.6 ps
   CLOSURE after the repairs (changed nets estimated), fast: setup 207.9 ps, hold 5.0 ps
   CLOSURE: 524 new or resized cells (124 removed), 120 repeaters, 2 clock buffers upsized
   CLOSURE: 0 of 122 repeaters moved more than 5 um by legalisation
   CLOSURE: 55 new cells stand in the channels

The 381 hold buffers stand in the strip east of the walker, beside its
``ptw_rsp_data`` pins: up to 100 new cells in a 10 um square (x 560 to
570 um, y 170 to 180 um) of ``5_4_closure_placed.odb``.

Starts
------

Two trials with ``RMU_CLOSURE_TRIAL=1`` in work folders of their own
settled the clock port step (the buffer at the port's x was moved back
101.7 um; an error in the constraints' reading, which set a variable
``core`` of its own over the script's, was found there). A first full
start stopped 5 minutes in, after legalisation, on the repeater's name,
which ``insert_buffer`` makes unique. The second full start was killed by
the kernel's out-of-memory killer 49.6 minutes in, during the router's
second pass (28.7 GB), while the slice's and the walker's B0 rounds and
probes ran beside it. The third start, recorded here, ran beside the
walker's B0 round and then the partitions' B0 signoff runs on two cores
each, with those processes' OOM scores raised.

Left in the stage's script as run: its comment on reading the constraints
again cites the walker input ``ptw_rsp_data[295]`` (+7.9 ps at signoff,
no path under the stage's 5 ps margin there in top-18), which does not
itself show a difference between the two readings; the figures that do
are the "before" lines above (setup -19.5 against -36.3 ps at SS). The
new ``crosses_blockage`` repeats ``crosses_partition``'s loop over other
boxes. Any edit to the script reruns this two-hour stage, so both wait
for its next change.

Routing: every net again from its guides, 25,463, 4,606, 3,826, 212, 26,
5, 5, then 0 violations (107.1 minutes, 29.0 GB at its peak); stage 117.7
minutes on twelve cores, final stage 8.8 minutes.

Result
------

``signoff run signoff/rmu_top.toml -j 8 --record`` on the final layout
(about 37 minutes):

.. code-block:: text

   slack setup/func/SS | 0.019834 ns (at least 0), u_shootdown.sd_state[4]$_DFF_P_/QN to u_ingress0.g_entry[1].u_gate.u_icg/ENA
   slack output_setup/func/SS | 0.013441 ns (at least 0), u_slice2/scan_out[1] to scan_out[9]
   slack hold/func/FF | 0.003815 ns (at least 0), u_egress.g_lane[1].u_queue.head[7]$_SDFFE_PN0P_/QN to u_egress.g_lane[1].u_queue.g_entry[2].data[119]$_DFF_P_/SI
   electrical slew/func/SS | 0 pins over; worst closure_buffer_9254988/A 0.0872 ns (at most 0.09)
   ir drop/VDD | 1.4061 % (at most 2)
   ir drop/VSS | 1.4543 % (at most 2)
   clocks port_skew/func/SS/core_clk | 0.047551 ns (at most 0.05), 0 of 588 port registers over
   power total | 275.4 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS rmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============
signoff figure         top-18          top-19
=====================  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS          +0.6 ps         +13.4 ps
inside, SS             +18.1 ps        +19.8 ps
hold WNS, FF           +3.2 ps         +3.8 ps
worst data slew, SS    87.2 ps         87.2 ps
IR drop VDD / VSS      1.41 / 1.45%    1.41 / 1.45%
port skew, SS          46.9 ps         47.6 ps
=====================  ==============  ==============

Own checks on this layout, with signoff's parasitics:

.. code-block:: text

   PASS  cell mix of rmu_top: SLVT 5.2% of 58169 cells (at most 25), hold buffers 4.88% of cell area, 6287 cells (under 8), utilization 56.6% (set by the partitions)
   PASS  scan shift of rmu_top: 32 of 32 chains shift 3856 cycles of flush and pattern unchanged
   PASS  top channels: widest 11.90 um between u_slice2 and u_walker (at most 12), 3 channels, 2 slice columns
   PASS  placed cells over all levels: 145927 (rmu_top 58169, rmu_slice 4 x 16151, rmu_walker 1 x 23154; 0 unplaced), planned 145000 +/- 10%
   PASS  clock slew of rmu_top: worst 55.6 ps in func/slow at clkbuf_leaf_90_clock_trunk_SW_regs/A (at most 60 ps)
   PASS  IR drop over the levels: top and partition together VDD 2.001%, VSS 2.091% (at most 3% a rail)
   MARGIN rmu_top fast: 5 endpoints under 5 ps of hold slack
   MARGIN rmu_top slow: 304 data nets between 70 and 90 ps of slew

The clock-slew miss of top-18 (64.5 ps at the clock port's buffer) is
gone; the worst clock pin is now a leaf buffer of the trunk at 55.6 ps.
(A first start of the IR split ran before the signoff run had written its
report and failed for that reason; it passed once the report was there.)

Flat timing (run flat-6)
------------------------

``make -f scripts/targets/targets.mk check-flat-timing`` on the signoff
folders of runs slice-11, walker-14 and this run (one SPEF a corner
joined across the partition edges: 2,733 nets joined, 0 loaded nets
without parasitics):

.. code-block:: text

   func/slow: setup -11.9 ps, hold 20.1 ps; 3 setup and 0 hold endpoints fail
   func/fast: setup 208.8 ps, hold 3.8 ps; 0 setup and 0 hold endpoints fail
   shift/slow: setup 706.4 ps, hold 20.1 ps; 0 fail
   shift/fast: setup 838.5 ps, hold 3.8 ps; 0 fail
   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow -11.9/20.1, func/fast 208.8/3.8, shift/slow 706.4/20.1, shift/fast 838.5/3.8 (at least 0); setup -11.9 ps in func/slow

Hold now passes flat in both modes (+3.8 ps at the top's egress queue;
-3.2 ps in flat-5): the walker's worst is +5.2 ps, at
``g_walk[13].u_context.node[5]``, and its response registers behind
``ptw_rsp_data`` are no longer among the worst (the check lists the worst
endpoint of each level). Setup misses on three walker registers, ``u_read.ptw_req_line[26]``
(-11.9 ps), ``[15]`` (-8.9 ps) and ``[23]`` (-4.5 ps), all from the input
port ``ptw_req_ready`` (450 ps budget): the stage's hold repair, with the
walker's pin uncertainty, put a BUFx2 hold buffer on that port's net
(``hold55231``, 28.3 ps at SS) beside one from the routing stage, and
the path then crosses the walker's ``input51`` and two fanout buffers to
twelve-way logic. The top's signoff reads this path met through the
walker's timing view, which reads the walker's input setup better than
flat timing (up to 40.9 ps at SS in the hand-off comparison). The margin
was meant for the ``ptw_rsp`` ports and was applied to every walker
input; the fix is to put it on those ports alone (or keep the view's
setup gap on the other inputs) in the stage's next change. Listed in
``signoff/pending`` (``top_flat_timing``).

The layout (``flow/scripts/image.tcl``; the clock port's buffer and its
repeater stand in the middle channel, the hold buffers east of the
walker):

.. image:: ../doc/images/rmu_top_final.png
