flat-2: flat timing on a SPEF joined across the partition edges; port-register skew
===================================================================================

Run on the A0 snapshot of the levels (``build/snapshot_a0``): the final
netlists and signoff parasitics of runs slice-8, walker-11 and top-12, and
the final databases of runs slice-8, walker-9 and top-12. Two cores.

Flat timing
-----------

The flat timing of run top-12 read the top's SPEF and each partition copy's
SPEF (``read_spef -path``) one after the other. The timer joins none of them,
so the 2,733 nets that cross a partition's edge kept only the top's segment,
and 4,406 loaded nets were timed without their wire. ``scripts/targets/spef_join.py``
now writes one SPEF of the whole hierarchy for each corner, and
``flat_timing.tcl`` reads that file once for the flat design:

- Each top net that reaches a partition pin takes the partition's port net as
  part of one ``*D_NET``. The top's instance-pin node and the partition's port
  node become one subnode of the top net, their ground capacitances are
  added, and the partition's subnodes are numbered on above the top net's.
  Every other name of a copy moves under its instance path (``u_slice0/...``,
  ``u_walker/...``) with a name-map range of its own.
- The join wrote 146,661 nets (57,582 of the top, four times 16,712 of the
  slice, 24,952 of the walker, less the 2,721 port nets it took in), with
  226.505 pF and 1,332,090 resistors, the same totals as its inputs; the
  script stops if they differ.
- 12 partition pins on top nets have no net inside (``test_mode`` of each
  slice, eight ``ptw_rsp_data`` bits of the walker). The 40 port nets of
  ``res_hdr[114]``, ``[115]`` and ``[120]`` to ``[127]`` of each slice reach
  no top net and stay nets of their own.
- The check now reads both counts of ``report_parasitic_annotation``
  (unannotated and partly annotated drivers) and fails on a line it cannot
  read or a count that disagrees with its list. After the join both are 0 in
  every session, where run top-12 had 4,406.

Worst slack in ps, before (the committed scripts, separate SPEF files; the
figures of run top-12 again) and after the join:

==========  ============  ===========  ===========  ==========
session     setup before  setup after  hold before  hold after
==========  ============  ===========  ===========  ==========
func, SS    -17.9         -33.8        -22.8        +2.2
func, FF    +164.7        +123.6       -35.7        -27.5
shift, SS   +914.2        +914.2       -22.8        -14.1
shift, FF   +953.5        +953.5       -35.7        -27.5
==========  ============  ===========  ===========  ==========

After the join, 6 endpoints fail setup in func at SS, and 831 (func) and
850 (shift) fail hold at FF, 8 in shift at SS. The check now also lists the
worst slack by the copy that holds the endpoint.

- Setup: ``scan_in[10]`` to ``u_slice2/s2_tag[25]/SI``, -33.8 ps. The top's
  BUFx24 ``place45279`` drives the long net to the slice's
  ``scan_in_buffer_2``, and that stage reads 107.7 ps now that the slice's
  own segment is on the net. ``u_slice1`` reads -18.2 ps on the same path
  from ``scan_in[6]``, which was the worst before at -17.9 ps.
- Hold at SS in func went from -22.8 to +2.2 ps. The worst path before,
  ``u_slice2/res_hdr[100]`` to ``u_egress.transport_payload[336]``, ran
  on a slice output net without its wire; it now reads -21.1 ps at FF
  (-35.7 ps before).
- Hold at FF: -27.5 ps at ``u_egress.g_lane[1].u_queue.g_entry[4].data[65]/SI``,
  the endpoint and slack of signoff's run top-12 on the partitions' views.
- Inside the partitions: the walker's worst hold at FF is -6.9 ps at
  ``u_walker/u_response.line_data[125]/D``, against -1.0 ps at an SRAM
  enable when it is signed off alone (run walker-11); its setup reads
  -3.7 ps at the same endpoint as alone (``u_response.line_sub_valid[0]``). The four slices read alike, hold
  +6.1 ps at FF (``u_queue.ring_data[0][168]/SI``) against +3.5 ps alone
  (run slice-8), and setup from +3.3 to -33.8 ps, every worst one at a
  scan-input pin (SI).

Run times: before, 3 min 48 s for the four sessions, two at a time (about
110 s each). After, 5 min 1 s: the join takes 36 s for each corner (2.2 GB,
271 MB of SPEF), then four sessions of 103 to 119 s, two at a time. The SS
and FF files of these levels are the same bytes, since ASAP7 has one RC set.

Port-register skew
------------------

``scripts/targets/port_skew.py`` (``make -f scripts/targets/targets.mk
port-skew LEVEL=...``) lists, for each level, mode and corner,
the clock arrival at the registers that the level's ports feed directly:
the first register after each data input and the last before each output,
through enabled arcs, from ports with a clocked budget (so ``rst_n``, and
``scan_en`` and ``test_mode`` in func, start no port path). Clock gates and
macros, the partitions at the top among them, are not counted. A register's
arrival is taken halfway between the early and late arrival of the rising
edge, with the SDC's derates, and the mean is that of every register on the
clock. Signoff's clock check judges the skew there, so the listing is not a check
of the project's and has no bad-input case. Its lines name the registers
outside a window of 5% of the
clock's period, and at least 30 ps, of the mean: 50 ps for ``core_clk`` in
func, 100 ps for ``axi_clk``, 250 ps in shift.

We chose that definition by comparing candidates (late, early and both,
with and without derates, over the port registers or over all) with
signoff's figure of run top-12. It is the one that gives that figure on the
same layout: 126.2 ps at SS, ``u_ingress1.in_hdr[70]`` at 333.5 ps against
a mean of 459.7 ps, 153 of 586 port registers outside.

Functional mode, arrivals in ps:

============  ======  =========  =====  ========  ======  ======  ============  =======
level, clock  corner  port regs  mean   earliest  latest  spread  off the mean  outside
============  ======  =========  =====  ========  ======  ======  ============  =======
rmu_slice     SS      656        258.1  250.1     264.8   14.8    8.0           0
rmu_slice     TT      656        192.6  185.5     198.5   13.0    7.1           0
rmu_slice     FF      656        155.7  149.2     161.1   12.0    6.5           0
rmu_walker    SS      885        269.4  245.7     285.6   39.9    23.7          0
rmu_walker    TT      885        200.4  181.8     213.1   31.3    18.7          0
rmu_walker    FF      885        161.4  145.3     173.6   28.3    16.1          0
rmu_top core  SS      586        459.7  333.5     515.2   181.7   126.2         153
rmu_top core  TT      586        353.5  254.5     398.0   143.6   99.0          152
rmu_top core  FF      586        293.1  209.4     331.1   121.7   83.7          152
rmu_top AXI   SS      90         490.4  486.9     494.2   7.3     3.8           0
rmu_top AXI   TT      90         379.1  376.1     382.4   6.3     3.3           0
rmu_top AXI   FF      90         315.7  312.8     318.7   5.9     3.0           0
============  ======  =========  =====  ========  ======  ======  ============  =======

The mean is over all registers of the clock (2,381 in the slice, 3,641 in
the walker, 11,211 and 250 at the top). The slice and the walker pass, the
top fails at every corner. Its earliest port registers are the west
ingress registers (``u_ingress1.in_hdr[70]``), on an ungated branch of the
west trunk tap (152 sinks), 126 ps ahead of the mean at SS. The register
that the port budgets take as their reference at SS,
``u_staging.g_entry[2].data[86]``, is reached from the east tap through a
clock gate and two more buffer levels. How the 11,211 arrivals divide among
the taps and gates was not counted. The latest port register is
``u_fill_router.out_key[35]``, on the output side. In shift mode the top
has 676 port registers (the scan inputs and outputs count there) and passes
the 250 ps window at every corner, furthest 126.9 ps at SS.

Run times, six sessions one at a time: slice 1 min 54 s, walker 2 min 36 s,
top 6 min 23 s (3 min 2 s two at a time).

Bad inputs
----------

- The whole hierarchy with the walker's net of ``ptw_rsp_data[204]`` left out
  of its SS SPEF (``tests/cases/targets/spef_drop.py``): "FAIL flat timing of
  rmu_top: ... func/slow: 1 loaded nets without parasitics".
- The existing case of the slice alone with its tree cut to BUFx2 is still
  refused (hold -5.2 ps at SS, -6.6 ps at FF).

Not done
--------

- Flat timing at TT (the check times SS and FF only).
- A comparison of the joined SPEF with an extraction of a merged layout,
  which does not exist. Coupling capacitance is grounded as the timer reads
  it, as before.
- ``spef_join.py`` refuses a partition net that reaches two ports (a
  feedthrough); these layouts have none.
- The port-register script times the top with the partitions as their
  Liberty views, so the partitions' registers count only in their own
  levels' runs. The 250 ps window in shift mode is our reading of the 5%
  rule, and signoff's figure for shift mode was not compared.
