# Eggplant-RMU

Eggplant-RMU is the remote mapping unit of one port of a disaggregated-memory
fabric chip. It takes up to two 128-bit request headers a cycle on its west
edge, translates each 64-bit global address to a 12-bit node ID and a 52-bit
remote physical address, and sends the headers out of its east edge. Four
translation slices of 4-way SRAM caches hold the mappings, a page-table walker
fills them, a 64-entry replay buffer parks misses, and firmware configures the
unit and posts page-migration shootdowns over AXI4-Lite. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts, as three levels:
`rmu_slice` (placed four times), `rmu_walker` and `rmu_top`.

![routed top, run top-20 (RTL before the mend)](doc/images/rmu_top_final.png)

**Status: the RTL changed after sign-off to mend two faults (commit
1f3d4b6), and the layouts are being made again from it. Of the mended
design the slice's and the walker's A0 and B0 are signed off (SIGNOFF
PASS, runs slice-13, b0-14, walker-16 and b0-16); the top's A0 and B0
are not yet made or signed off on it, so release 1.0 is not made.** The layout figures of runs
slice-11, walker-14, top-20 and b0-12 belong to the RTL before the mend and
are kept, in their own table below, as that design's best figures.

The mends (run bench-1): an invalid directory entry with any of address
bits [51:47] set now ends its walk with cause 3, as an unmapped page,
instead of cause 6, and each slice has five queue entries and five
steering credits, which cover its five-cycle credit loop, so a slice takes
a lookup in every cycle. The bench's throughput figure is now the lower of
a fixed pair of slices and random pairs of different slices in every
cycle: 2.00 lookups a cycle with the mend, 1.60 before it. Bench, coverage
and mutants run one test list at every level and pass on the mended RTL.

Layouts of the mended RTL so far: the slice's first flow (run slice-12)
missed setup by 4.3 ps at signoff after the routing ECO had timed its own
slew buffers on wire-load models. The ECO now estimates the nets that it
makes, and the slice routed again passes signoff with setup +17.8 ps and
hold +6.3 ps (run slice-13). The slice's first B0 round on it missed
setup by 19.2 ps on paths through the round's own buffers (run b0-13); the
round now leaves out the estimated-wire repair, as the walker's and the
top's do, and its touch-up stage swaps cells on paths under 2 ps of setup
slack on the routed extraction to a faster threshold voltage: SIGNOFF PASS
with setup +12.0 ps and hold +4.5 ps, 1.11% of instances changed (run
b0-14). The walker's layout missed signoff's port-register window by
9.2 ps at one register behind the search table's write gate; a closure
ECO stage gives the two clock buffers on that gate's branch a slower
threshold voltage, and the walker then passes signoff with setup +52.0 ps
and hold +5.3 ps (run walker-16). The walker's first B0 round (run b0-15) left six pins of one scan-enable
branch over the 70 ps data slew (worst 78.1 ps), behind one of the
round's own slew buffers that placement estimates had read just under its
target. The round now sizes the walker's new buffers to 48 ps on the
estimates, and the touch-up reads an output port's slew at its load pin,
as signoff does: SIGNOFF PASS with setup +52.5 ps and hold +1.5 ps, worst
data slew 69.0 ps, 0.54% of instances changed (run b0-16). The top, which follows the partitions' final views, is
synthesized, placed and given its clock tree on them (run top-22, as
top-21); it is not yet routed. Its routing stage with the routing ECO
(runs top-21-start-2 and top-21-start-3) reached 0 router violations after
about 226 minutes both times and was stopped in that ECO; the stage now
ends with detailed routing, and the closure ECO, which routes every net
again, makes the repairs. The slice's and the walker's A0 and the slice's
B0, rebuilt from the committed files on an empty build folder, repeat
their runs in every figure (runs slice-14, walker-17 and b0-17).

The earlier RTL's results: A0 was signed off at every level (SIGNOFF PASS
for the slice, run slice-11, the walker, run walker-14, and the top, run
top-20, whose layout comes from the closure ECO stage,
`flow/rmu_top/eco/closure_eco.tcl`), flat timing passed (run flat-7) and
the A0 hand-off was built (run handoff-7). B0 was signed off for the slice
and the walker (run b0-12), and the top's B0 gave SIGNOFF FAIL (IR drop on
VDD 2.035% against 2%, 11 pins over the 70 ps data slew, run b0-12), with
flat hold 2.1 ps short at FF at `u_walker/u_read.sent_valid`. Every miss is
in `signoff/pending` and `runs/`.

## RTL freeze

The RTL is frozen from the commit that declares it here. It has changed
once since, at commit 1f3d4b6, for two faults that a report gave with
their inputs, outputs and causes (run bench-1 shows each on the bench
before and after). Any further change needs a reason from a report, a
review or a failing test, and its commit names it.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its record.
SRAM and register-file timing rests on typical-only views with a 10%
derate, so those figures are estimates.

### Mended RTL (commit 1f3d4b6)

The bench rows are from commit 4d41bdf; the slice's layout is from the
flow at commit 0d6b0f8 (run slice-13), its B0 from the B0 scripts of run
b0-14, and the walker's from the same flow with its closure ECO stage (run
walker-16), its B0 from the B0 scripts of run b0-16.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, west to east, no contention | at most 10 cycles | 8 cycles, every hit alike in both throughput phases (mended RTL) | bench test=workload (bench-1) |
| lookups a cycle to different slices | at least 1.95 | 2.00, the lower of slices 0 and 1 in every cycle (2.0000) and random pairs of different slices (2.0000); 1.60 before the mend | bench test=workload (bench-1) |
| bench, coverage, mutants | pass | pass at every level on the mended RTL, with one test list at every level; the top's mutants pass with one survivor that no test can tell apart (in `signoff/pending`) | function checks (bench-1; again with the reset test of bench-2, same figures) |
| slice, A0 signoff | SIGNOFF PASS | SIGNOFF PASS (28 checks): setup +17.8 ps at SS, hold +6.3 ps at FF, worst data slew 79.6 ps, IR 0.63% VDD and 0.63% VSS, port-register skew 9.5 ps, 55.5 mW at TT, die 15,753 um2 | slice-13 |
| slice, own checks | pass | cell mix (SLVT 7.1%, hold buffers 1.94% of cell area, utilization 52.8% against 52 +/- 1), clock slew 55.6 ps, scan shift 4 of 4 chains; margins: 0 endpoints under 5 ps of hold at FF, 25 data nets at 70 to 90 ps at SS | slice-13 |
| slice, B0 signoff | SIGNOFF PASS, at most 3% changed | SIGNOFF PASS (29 checks): setup +12.0 ps at SS, hold +4.5 ps at FF with 10 ps uncertainty, worst data slew 68.4 ps, IR 0.64%, port-register skew 9.5 ps, 1.11% of instances changed | b0-14 |
| slice, B0 own checks | pass | cell mix (SLVT 7.1%, hold buffers 2.07%, utilization 53.0% against 52 +/- 1, at the band's edge), clock slew 55.9 ps, scan shift 4 of 4, port-register skew 9.5 ps | b0-14 |
| walker, A0 signoff | SIGNOFF PASS | SIGNOFF PASS (28 checks): setup +52.0 ps at SS, hold +5.3 ps at FF, worst data slew 80.8 ps, IR 0.43% VDD and 0.38% VSS, port-register skew 42.6 ps after the closure ECO (59.2 ps before it), 19.86 mW at TT, die 9,490 um2; bench, coverage, mutants and gatesim pass on its netlist | walker-16 |
| walker, own checks | pass | cell mix (SLVT 9.2%, hold buffers 4.99%, utilization 53.8% against 54 +/- 1), clock slew 53.3 ps, scan shift 4 of 4 chains; margins: 0 endpoints under 5 ps of hold at FF, 81 data nets at 70 to 90 ps at SS | walker-16 |
| walker, B0 signoff | SIGNOFF PASS, at most 3% changed | SIGNOFF PASS (29 checks): setup +52.5 ps at SS, hold +1.5 ps at FF with 10 ps uncertainty, worst data slew 69.0 ps, IR 0.43% VDD and 0.38% VSS, port-register skew 42.4 ps, 19.86 mW, 0.54% of instances changed; own B0 checks pass: cell mix (SLVT 9.2%, hold buffers 4.99%, utilization 53.9%), clock slew 53.4 ps, scan shift 4 of 4 | b0-16 |
| top A0 and B0 | SIGNOFF PASS | not yet made or signed off on the mended RTL: placed with its clock tree (run top-22); its routing stage was stopped twice in its routing ECO (runs top-21-start-2 and top-21-start-3 in `runs/runs.csv`), which the stage now leaves to the closure ECO | |

### RTL before the mend

These are the figures of the earlier RTL's routed layouts, runs slice-11,
walker-14 and top-20 (the top's closure ECO at commit 6382f6e on run
top-16's routed database), and of its B0, run b0-12. They stand as that
design's best figures until the layouts of the mended RTL are signed off.

| target | limit | measured | run |
|---|---|---|---|
| outline (die area) | slice 15,900, walker 9,600, top 148,000 um2 | slice 15,753, walker 9,490, top 147,518 um2 (signoff's goals pass at every level) | slice-11, walker-14, top-20 |
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | slice +26.3 ps, walker +39.6 ps, top +13.3 ps at the `scan_out[9]` output (+19.1 ps inside; top-18: +0.6 ps) (signoff) | slice-11, walker-14, top-20 |
| hold at every corner, 5 ps uncertainty | >= 0 | slice +3.0 ps, walker +5.2 ps, top +4.5 ps at FF (signoff) | slice-11, walker-14, top-20 |
| port budgets | locked limits | in the SDC; `signoff --early` passes on the placed slice and walker and on the synthesized top | CI |
| utilization | 52% slice, 54% walker | 52.0%, 53.3% (routed, own cell-mix check) | slice-11, walker-14 |
| max transition | 90 ps data, 60 ps clock | slice and walker pass signoff's electrical and clocks checks (own clock slew 55.7 and 52.9 ps); top: no data pin over 90 ps, worst 87.2 ps at SS (signoff), clock pins pass signoff (TT), own clock slew 55.7 ps at SS (top-18: 64.5 ps at the clock port's buffer) | slice-11, walker-14, top-20 |
| port-register skew | 50 ps window | slice 11.5 ps (signoff, slice-10); walker passes signoff's clock check; top 47.4 ps at SS (signoff) | slice-10, walker-14, top-20 |
| SLVT share of cells | at most 25% | slice 8.7%, walker 8.5%, top 5.2% | slice-11, walker-14, top-20 |
| hold buffers | under 10% slice, 8% elsewhere | slice 2.13%, walker 5.05%, top 4.88% of cell area | slice-11, walker-14, top-20 |
| static IR drop | top 2%, 3% a rail over the levels | slice 0.64%, walker 0.43%, top 1.41% VDD and 1.45% VSS (signoff); over the levels 2.00% and 2.09% (own check) | slice-11, walker-14, top-20 |
| power at TT, workload | no limit | slice 54.6 mW, walker 20.2 mW; top 275.4 mW with every partition's own power | slice-11, walker-14, top-20 |
| placed cells, all levels | about 115,000 | 145,926, 27% over (a miss, in `signoff/pending`): slice 16,151 (x4), walker 23,154, top's own 58,168; the top's header storage, scan and hold repair give the excess, and the search table has 16 entries, the smallest size accepted, chosen to hold the size down, so a store to a 17th cluster in flight stalls its slice | slice-11, walker-14, top-20 |
| top channels | at most 12 um, plain | widest 11.90 um (own channel check) | top-20 |
| flat timing | met | met in both modes at SS and FF: setup +13.1 ps at SS (flat-6: -11.9 ps behind `ptw_req_ready`), hold +2.2 ps at FF inside the walker, on one SPEF joined across the partition edges | flat-7 |
| DRC, LVS, antennas | clean | pass in signoff at every level, A0 and B0; the kit has no antenna rules | slice-11, walker-14, top-20, b0-11, b0-12 |
| B0: hold at 10 ps uncertainty, data slew 70 ps, at most 3% changed | met | slice: SIGNOFF PASS, setup +27.4 ps, hold +5.0 ps at FF, worst data slew 68.4 ps, 1.16% changed; walker: SIGNOFF PASS, setup +25.5 ps, hold +1.9 ps at FF, worst data slew 69.27 ps, 0.55% changed; top: SIGNOFF FAIL, setup +3.4 ps at SS, hold +0.5 ps at FF, 11 pins over 70 ps at SS (worst 74.6 ps, a miss), IR drop VDD 2.035% (a miss), 1.49% changed | b0-12 (b0-11 for the partitions' same layouts) |
| B0 own checks | pass | slice and walker: cell mix, clock slew (55.9, 52.8 ps), scan shift, port skew (11.4, 12.5 ps) pass; top: cell mix (SLVT 5.3%, hold buffers 4.97%), scan shift 32/32, channels, clock slew 55.3 ps, port skew 48.7 ps pass, flat timing misses hold by 2.1 ps at FF (2.8 ps in shift) at `u_walker/u_read.sent_valid`; IR over the levels 2.63%/2.09% pass | b0-11 (slice, walker), b0-12 (top) |

## Building and testing

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3 with pytest, and the sign-off command `signoff`,
which is required: only its SIGNOFF PASS counts as signed off. `make model`
also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, model tests, bench, coverage and mutants at every level, slice through placement, early sign-off of every level, floorplan check |
| `make flow` | every level to GDS, with its placement report and pictures |
| `make signoff` | every level from its RTL to GDS, `signoff run` on each, the own target scripts, then the B0 ECO and `signoff run` on each B0 level, and the hand-off views |
| `make b0` | the B0 hold and transition ECO of every level on A0's routed databases (`eco/`), into `build/b0/`; `make b0-rmu_slice` for one level |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner of each level, for A0 and B0, in `build/handoff/A0` and `build/handoff/B0`, each with a MANIFEST that the target checks (`handoff-a0`, `handoff-b0` for one revision) |
| `make check-targets-b0` | the own target scripts on the B0 layouts, with the B0 constraints and the B0 signoff runs' parasitics (run b0-12); part of `make signoff` |
| `make model-vs-flat-a0` | the top timed with the partitions as their hand-off views and flat, at every corner (run handoff-1) |
| `make model` | the Murphi protocol models (outside CI, about 11 minutes) |
| `make check-targets-fails` | shows that each own check refuses its bad input; `make check-eco-changes-fails` and `make handoff-check-fails` do the same for the ECO's change count and the hand-off check |
| `make -f scripts/targets/targets.mk check-verilator-life` | shows whether the installed Verilator still has the life fault that the bench's west sender avoids (reduced case, run gatesim-1); part of `make signoff` |
| `make -f scripts/targets/targets.mk check-gate-sim` | the bench on the top's final netlist in the project's own Verilator build, for investigations of the gate simulation |
| `make -f scripts/targets/targets.mk port-skew LEVEL=...` | clock arrival at a level's port registers by mode and corner, for the run records (signoff's clock check judges it) |
| `make -f scripts/targets/targets.mk margins LEVEL=...` | the ECO margin counts of a final layout (endpoints under 5 ps of hold slack, data nets at 70 to 90 ps), for the run records |
| `make flow-rmu_top-eco` | the closure ECO on the routed top (`flow/rmu_top/eco/closure_eco.tcl`): repeaters inside the channels on the scan nets that run through them, repeaters on data nets over the slew target and on the other port nets in the channels, clock buffers upsized, the clock port's buffer moved into its channel's mouth, setup and hold repaired, every net routed again; the top's final stage starts from it (run top-20); `RMU_CLOSURE_TRIAL=1` on the ORFS `run` command stops it after global routing. `make flow-rmu_walker-eco` is the walker's (`flow/rmu_walker/eco/closure_eco.tcl`): the clock buffers between the search table's write gate and its one early port register take RVT (run walker-16) |
| `make flow FLOW_ROUTE_ECO='...'` | the levels whose routing ends with the ECO in the router's session (`flow/scripts/post_routing_eco.tcl`): the slice and the walker by default; the top leaves it to its closure ECO, which repairs on its own extraction and routes every net again (from run top-22; runs top-15 to top-21 took it) |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file: `common/`, `slice/`, `walker/`, `top/` |
| `tb/` | the top-level testbench and the memory models |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts by level |
| `signoff/` | sign-off configurations of A0 and B0, locked limits and the pending list |
| `eco/` | the B0 ECO: its stages, repair round, touch-up and report scripts, and its constraints by level and mode |
| `scripts/` | own checks of the targets that `signoff` does not measure, the hand-off, and design probes (`scripts/probes/`, not checks) |
| `doc/` | specification, interface, models, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests and the project's own test inputs (`tests/cases/`) |
