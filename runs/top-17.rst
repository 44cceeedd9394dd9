top-17: the closure ECO on the routed top of run top-16
========================================================

``make flow-rmu_top-final`` at commit a9ec26f (the stage script as run), which now runs a closure ECO stage
(``flow/rmu_top/eco/closure_eco.tcl``, ``make flow-rmu_top-eco``) between
the routing stage and the final stage. Every stage before it is run
top-16's, unchanged (synthesis to routing up to date); the stage starts
from top-16's routed database ``5_route.odb``.

Cause
-----

Both misses of run top-16 (setup -20.8 ps at SS on the east slices' scan
inputs, 34 data pins over 90 ps at SS) come from the channel blockages.
Every legalisation moves cells out of the channels (``channels.tcl``), so
the repair buffers on the scan nets from the ports in the middle channel
were pushed to the channel's north end and stacked there (up to 14 on one
net, probe channel-probe-1), and the routing ECO's half-way slew buffers
on the scan output nets, placed inside the channel, were moved out of it
again (``FLW-0917 42 cells moved`` in the routing stage). The AXI read and
response ports and ``irq`` sit about 50 um from their drivers with a
10 fF load and no buffer beside them. One clock-tree pin, ``wire47731/A``,
read 68.2 ps at SS: a slew-repair buffer on a clock net, whose driver
(``BUFx12f``) is not in the routing ECO's upsizing list.

What the stage does
-------------------

On its own extraction of ``5_route.odb``, read for each corner:

* the single-fanout buffers of the 16 scan port nets whose chains run
  from a port in a channel to a partition pin (124 buffers) are taken out,
  and each net gets ``BUFx4`` repeaters every 50 um along the channel's
  middle and the spine, with a ``BUFx12f`` 3 um from each output port;
  the top's own chains in the channels (22 to 28) end at registers that
  also drive logic and keep their buffers;
* the other data nets that the extraction reads over 81 ps (90 ps less
  10%) get repeaters on the line from their driver to their loads, a
  ``BUFx12f`` beside an output port among them;
* clock buffers whose net reads over 56 ps are upsized within their
  threshold voltage, and a pin still over behind a ``BUFx24`` gets a
  buffer half-way along its wire;
* setup and hold are repaired to 10 ps and 5 ps; the changed nets are
  estimated from placement, every other net keeps the extraction;
* the channel blockages are lifted for one legalisation (cells over the
  partitions are still moved out) and laid again, and every net is routed
  again from its guides, the changed nets' guides new. With every wire
  destroyed first, the stage's DRT-1231 retry can clear nothing and would
  stop with its own error; it did not fire in this run.

.. code-block:: text

   CLOSURE before, slow: setup -36.3 ps, hold 20.6 ps
   CLOSURE before, fast: setup 154.9 ps, hold 2.8 ps
   CLOSURE before, typical: setup 87.1 ps, hold 10.7 ps
   CLOSURE before: 37 data nets over 81.0 ps
   CLOSURE: 16 scan ports in the channels, 124 buffers on their nets
   CLOSURE clock, round 1: wire47731/A at 68.2 ps, load_slew47732 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   CLOSURE clock, round 2: wire47731/A at 66.3 ps, load_slew47732 from BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
   CLOSURE clock: wire47731/A at 64.8 ps behind load_slew47732 gets closure_clock_buffer_1 half-way
   CLOSURE: 24 data nets over 81.0 ps on the extraction, 100 repeaters in all
   [INFO RSZ-0051] Resized 59 instances: 31 up, 0 up match, 0 down, 28 VT      (setup, 46 endpoints under 10 ps)
   [INFO RSZ-0032] Inserted 4 hold buffers.
   CLOSURE after the repairs (changed nets estimated), slow: setup 11.0 ps, hold 20.6 ps
   CLOSURE after the repairs (changed nets estimated), fast: setup 177.3 ps, hold 5.1 ps
   CLOSURE: 135 new or resized cells (124 removed), 100 repeaters, 2 clock buffers upsized
   [INFO FLW-0917] 5 cells moved out of the channels and partitions.
   CLOSURE: 34 new cells stand in the channels
   CLOSURE: 198 changed nets

Routing
-------

Every net was routed again from its guides, on twelve cores: violations
after each pass 25,318, 4,752, 3,891, 153, 24, 12, 12 (run top-16's full
routing: 25,086, 4,696, 3,936, 214, 29, 2, 2, 0), then stubborn-tile
passes: after one, of about 27 minutes, 0 violations. The stage took
127.4 minutes in all, about 105 of them in detailed routing.

Starts that failed
------------------

Eight starts of the stage stopped before this one, and are not figures:

* ``get_ports -of_objects`` with a direction filter ended the session with
  a segmentation fault (ports are now read through the database);
* ``remove_buffers`` under incremental global routing stopped with
  GRT-0703, no routing segment at a pin position (the buffers are now
  taken out through the database);
* with placement estimates made before that removal, ``insert_buffer``
  stopped with EST-0104, an inconsistent parasitics state (the estimates
  now follow the removal);
* the repeaters stood in line with ports at the channel's edge, within
  legalisation's 2 um partition halo, and 62 of them were moved out of the
  channel (they now follow the channel's middle);
* with the wires of the changed nets alone destroyed, the router stopped
  with DRT-1231 (a pin without access point) on register pins that the
  stage had not touched: in its first pass on an egress queue flop's SE
  pin, whose name the database keeps with its backslashes (the stage now
  finds such names), and after the nets of that cell lost their wires, in
  the second pass on an ingress flop's D pin and then on another egress
  flop's D pin, each attempt about 35 minutes on twelve cores (violations
  after the passes: 2,111 and 1,316; then 2,863 and so on). The stage now
  routes every net again from its guides.

A trial of the edits on placement estimates alone, stopped before routing,
found 944 endpoints under the 5 ps hold margin at FF where the extraction
reads five, so the extraction is read again over the estimates and only
the changed nets are estimated.

Result
------

The stage wrote its routed database, and ``make flow-rmu_top-final`` ran
the final stage from it (8.4 minutes). On the final layout,
``signoff run signoff/rmu_top.toml --only slack,electrical -j 12`` (a
partial run, no sign-off) read:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 139 s
           fail pending/setup/*: nothing fails under the pending row rmu_top:slack:setup/*: remove the row
   OPEN  electrical   7 of 13 items passed, 138 s
           fail slew/func/SS: 10 pins over; worst scan_out[23] 0.1903 ns (at most 0.09), scan_out[25] 0.1444 ns
   figures: period_ns=1 setup_slack_ns=0.014774 hold_slack_ns=0.004183

=====================  =============  ==================
signoff item           top-16         top-17 (partial)
=====================  =============  ==================
setup WNS              -20.8 ps       +14.8 ps
hold WNS               +2.8 ps        +4.2 ps
slew pins over, SS     34             10
worst data slew, SS    227 ps         190.3 ps
=====================  =============  ==================

The setup miss is gone, and its pending row was removed. The slew pins
left are the output ports of the top's own scan chains in the middle
channel (``scan_out[23]``, ``scan_out[25]`` worst; the full list was not
read): their chains end at a register that also drives logic, so the
stage kept their buffers, and the port nets still run the blocked channel
from a buffer at its north end. The next change gives those port nets
repeaters along the channel from their last buffer. The top's full
signoff, the own checks (clock slew among them) and the hand-off were not
run on this layout in the session; the committed picture
(``doc/images/rmu_top_final.png``) is of it.

The ten pins, read afterwards
-----------------------------

Read in the next session by a probe (an ORFS ``run`` session on top-17's
``6_final.odb`` with signoff's ``SS.spef`` of the partial run, every data
pin over 85 ps listed with its net, driver and places; not a check):

.. code-block:: text

   186.8 ps scan_out[23]          net scan_out_buffered_23  driver closure_buffer_99 (BUFx12f) at (282.7, 103.5), port at (279.9, 0)
   142.3 ps scan_out[25]          net scan_out_buffered_25  driver closure_buffer_93 (BUFx12f) at (283.7, 103.5)
   140.5 ps scan_out[24]          net scan_out_buffered_24  driver closure_buffer_100 (BUFx12f) at (283.6, 103.0)
   132.6 ps wire54772/A           net scan_in[24]           driver port scan_in[24] at (280.7, 0), load at (282.8, 102.5)
   117.9 ps scan_out[22]          net scan_out_buffered_22  driver closure_buffer_98 (BUFx12f) at (283.6, 103.3)
   116.6 ps u_slice2/scan_in[2]   net closure_net_1         driver closure_buffer_1 at (286.1, 36.3), pin at (370.9, 206.3)
   109.2 ps closure_buffer_85/A   net closure_net_85        driver closure_buffer_84 at (556.7, 154.3), load at (559.7, 254.5) (irq)
   107.9 ps closure_buffer_3/A    net scan_in[10]           driver port scan_in[10] at (291.8, 0), load at (287.4, 121.4)
   104.5 ps closure_buffer_20/A   net scan_in[9]            driver port scan_in[9] at (291.1, 0), load at (286.7, 121.4)
    90.3 ps scan_out[0]           net scan_out[0]           driver closure_buffer_96 (BUFx12f) at (119.8, 103.5), port at (119.1, 0)

(Buffer names are shortened: the database appends a number to each.)
Three faults of the stage, each seen in these lines:

- ``insert_buffer -net`` puts the buffer right behind the net's driver and
  leaves the net's name with the loads, except where a port drives the
  net: then the name stays with the port. The stage inserted each
  repeater on the net by its name, so the scan input nets got theirs in
  reverse order: the port drives the repeater farthest along (121 um up
  the channel), and the one nearest the port drives the partition pin
  255 um away. A test in a session on the same database showed both
  cases (a port-driven net keeps its name on the driver's side, an
  internal net on the loads' side).
- The ports of ``scan_out[22]`` to ``[25]`` (x 279.9 to 280.2 um) stand in
  the middle channel but inside u_slice1's 2 um legalisation halo, so the
  stage's rule for a port over a partition moved their output buffer to
  the partition's north edge, the channel's north end, and the port net
  ran the 100 um alone. ``scan_in[24]`` (and the other inputs of chains 22
  to 28) had no repeaters, since the extraction of top-16 read them under
  81 ps.
- The repeaters of ``irq`` and ``scan_out[0]`` were placed on the straight
  line from driver to port, over the walker and u_slice1; legalisation
  moved them out to the partitions' edges, up to 100 um.

The fixes are in run top-18.
