top-20: the closure ECO with hold margin on the ptw_rsp ports alone
===================================================================

``make flow-rmu_top-final flow-rmu_top-image`` at commit 6382f6e (the
stage script as run). Every stage before the closure ECO is run top-16's,
unchanged; the stage starts from top-16's routed database
``5_route.odb``, as in runs top-17 to top-19.

Cause
-----

Flat timing on run top-19's layout (run flat-6) met hold but missed setup
at SS by 11.9 ps on three walker registers, ``u_read.ptw_req_line[26]``,
``[15]`` and ``[23]``, all from the input port ``ptw_req_ready``. Run
top-19's closure ECO had repaired hold at the walker's inputs with 15 ps
of uncertainty on the walker's clock pin; that uncertainty reaches every
check at the pin, so the repair put a BUFx2 hold buffer (``hold55231``,
28.3 ps at SS) on ``ptw_req_ready`` as well, where the walker's timing
view reads input setup up to 40.9 ps better than flat timing (run
handoff-6), so the top's signoff passed the path.

Change to the stage
-------------------

* Hold from the ``ptw_rsp_*`` input ports (518 ports) is repaired with
  their minimum input delay 10 ps earlier than the constraints' (the same
  clock and budget register, ``set_input_delay -min -10``); every other
  walker input keeps the constraints' 5 ps. Signoff reads the constraints
  alone.
* No other change in what the stage does: the box test that the
  partition and channel-blockage checks share is one procedure now, and
  the comment that gave the reason for reading the constraints again cites
  run top-19's setup reading.

.. code-block:: text

   CLOSURE: budgets of core_clk count from u_staging.g_entry[11].data[107]$_DFF_P_/CLK
   CLOSURE before, slow: setup -19.5 ps, hold 20.6 ps
   CLOSURE before, fast: setup 165.4 ps, hold 2.8 ps
   CLOSURE: 24 data nets over 81.0 ps on the extraction and 6 other port nets in the channels, 120 repeaters in all
   CLOCK PORT: clock_port_buffer47738 (BUFx12_ASAP7_75t_L) from (280.75, 102.73) to the mouth at (285.87, 3.51) um, mouth y 0.81 to 6.21 um
   [INFO RSZ-0094] Found 140 endpoints with setup violations.
   [INFO RSZ-0051] Resized 44 instances: 21 up, 1 up match, 0 down, 22 VT
   CLOSURE: hold margin of 10 ps on 518 input ports ptw_rsp_*
   CLOSURE with the ports' hold margin, fast: setup 207.9 ps, hold -5.8 ps
   [INFO RSZ-0046] Found 380 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 380 hold buffers.
   CLOSURE after the repairs (changed nets estimated), slow: setup 10.4 ps, hold 20.6 ps
   CLOSURE after the repairs (changed nets estimated), fast: setup 207.9 ps, hold 5.0 ps
   CLOSURE: 523 new or resized cells (124 removed), 120 repeaters, 2 clock buffers upsized
   CLOSURE: 0 of 122 repeaters moved more than 5 um by legalisation
   CLOSURE: 55 new cells stand in the channels

380 hold buffers against top-19's 381. On the final database the port
``ptw_req_ready`` drives only the routing stage's ``hold49736`` and the
input buffer ``input277`` before the walker's pin (read by a probe with
``odb`` on ``6_final.odb``); top-19's second hold buffer there is gone.

A trial with ``RMU_CLOSURE_TRIAL=1`` in a work folder of its own, started
beside the full run on the same routed database, read the same repair
(518 ports, 380 hold buffers, 523 cells) before the full run reached it.

Routing: every net again from its guides, 25,559, 4,831, 3,754, 208, 5,
2, 2, then 0 violations (115.8 minutes, 29.4 GB at its peak); stage 127.5
minutes on twelve cores (the slice's and the walker's B0 rounds, four
cores each, ran beside it), final stage 10.8 minutes.

Result
------

``signoff run signoff/rmu_top.toml -j 4 --record`` on the final layout
(about 100 minutes on four cores, beside the top's B0 round):

.. code-block:: text

   slack setup/func/SS | 0.019133 ns (at least 0), u_shootdown.sd_state[4]$_DFF_P_/QN to u_ingress0.g_entry[1].u_gate.u_icg/ENA
   slack output_setup/func/SS | 0.013267 ns (at least 0), u_slice2/scan_out[1] to scan_out[9]
   slack hold/func/FF | 0.004505 ns (at least 0), u_ingress1.in_hdr[11]$_DFF_P_/QN to u_ingress1.g_entry[6].data[11]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst closure_buffer_9254988/A 0.0872 ns (at most 0.09)
   ir drop/VDD | 1.4063 % (at most 2), 9.84 mV at eco_slew_buffer_7854862 (342.063, 154.44)
   ir drop/VSS | 1.4543 % (at most 2), 10.2 mV at u_slice2 (370.896, 206.423)
   clocks port_skew/func/SS/core_clk | 0.04737 ns (at most 0.05), u_ingress1.in_hdr[20]$_DFF_P_/CLK at 0.495, mean 0.5424; 0 of 588 port registers over
   power total | 275.4 mW on the run test=workload, mode func, corner TT
   goals die_area_um2 | 1.4752e+05 (at most 1.48e+05)
   SIGNOFF PASS rmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============
signoff figure         top-19          top-20
=====================  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS          +13.4 ps        +13.3 ps
inside, SS             +19.8 ps        +19.1 ps
hold WNS, FF           +3.8 ps         +4.5 ps
worst data slew, SS    87.2 ps         87.2 ps
IR drop VDD / VSS      1.41 / 1.45%    1.41 / 1.45%
port skew, SS          47.6 ps         47.4 ps
utilisation            56.6%           56.6%
=====================  ==============  ==============

Own checks on this layout, with signoff's parasitics:

.. code-block:: text

   PASS  cell mix of rmu_top: SLVT 5.2% of 58168 cells (at most 25), hold buffers 4.88% of cell area, 6286 cells (under 8), utilization 56.6% (set by the partitions)
   PASS  clock slew of rmu_top: worst 55.7 ps in func/slow at clkbuf_leaf_90_clock_trunk_SW_regs/A (at most 60 ps)
   PASS  scan shift of rmu_top: 32 of 32 chains shift 3856 cycles of flush and pattern unchanged
   PASS  top channels: widest 11.90 um between u_slice2 and u_walker (at most 12), 3 channels, 2 slice columns
   PASS  IR drop over the levels: top and partition together VDD 2.001%, VSS 2.091% (at most 3% a rail)
   PASS  placed cells over all levels: 145926 (rmu_top 58168, rmu_slice 4 x 16151, rmu_walker 1 x 23154; 0 unplaced), planned 145000 +/- 10%
   MARGIN rmu_top fast: 3 endpoints under 5 ps of hold slack
   MARGIN rmu_top slow: 302 data nets between 70 and 90 ps of slew

Flat timing (run flat-7)
------------------------

``make check-flat-timing`` on the signoff folders of runs slice-11,
walker-14 and this run (one SPEF a corner joined across the partition
edges: 2,733 nets joined, 0 loaded nets without parasitics):

.. code-block:: text

   func/slow: setup 13.1 ps, hold 21.2 ps; 0 setup and 0 hold endpoints fail
   func/slow: worst within 100 ps in u_walker: hold 22.1 ps at u_walker/u_response.line_data[369]$_DFF_P_/SI, setup 14.5 ps at u_walker/u_read.ptw_req_line[26]$_DFFE_PP_/D
   func/fast: setup 208.1 ps, hold 2.2 ps; 0 setup and 0 hold endpoints fail
   func/fast: worst within 100 ps in top: hold 4.5 ps at u_ingress1.g_entry[6].data[11]$_DFF_P_/D
   func/fast: worst within 100 ps in u_walker: hold 2.2 ps at u_walker/u_read.sent_valid$_SDFF_PN0_/D
   shift/slow: setup 706.3 ps, hold 21.2 ps; 0 fail
   shift/fast: setup 838.4 ps, hold 3.1 ps; 0 fail
   PASS  flat timing of rmu_top: worst setup/hold in ps func/slow 13.1/21.2, func/fast 208.1/2.2, shift/slow 706.3/21.2, shift/fast 838.4/3.1 (at least 0)

Flat timing passes in both modes at SS and FF, for the first time on the
top. ``u_read.ptw_req_line[26]``, -11.9 ps in flat-6, reads +14.5 ps.
The thinnest hold is now inside the walker, +2.2 ps at FF at
``u_read.sent_valid``, where flat-6 read the walker's worst at +5.2 ps
(the path to it was not traced in this run; top-19's extra hold buffer on
``ptw_req_ready`` is one change that can have moved it). It meets hold
with 2.2 ps to spare; the walker's own signoff reads hold +5.2 ps at FF
(run walker-14).
The row ``top_flat_timing`` leaves ``signoff/pending``.

The layout (``flow/scripts/image.tcl``; the clock port's buffer and its
repeater stand in the middle channel, the hold buffers east of the
walker):

.. image:: ../doc/images/rmu_top_final.png
