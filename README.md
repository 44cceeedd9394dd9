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

![routed top](doc/images/rmu_top_final.png)

**Status: not signed off at every level; RTL frozen.** The slice and the
walker are signed off in A0: the slice (run slice-11, SIGNOFF PASS, 52.0%,
die 15,753 um2, setup +26.3 ps, hold +3.0 ps) and the walker (run
walker-14, SIGNOFF PASS, 53.3%, die 9,490 um2, setup +39.6 ps, hold
+5.2 ps). The top's last signoff run is run top-16: SIGNOFF OPEN, with
two misses, both listed in `signoff/pending`: setup at SS -20.8 ps on two
partition scan inputs from scan ports in the middle channel, and 34 data
pins over 90 ps at SS (scan output ports in the channels, `irq` and AXI
read ports, up to 227 ps). Hold (+2.8 ps at FF), IR (1.41% VDD, 1.45%
VSS), clocks, DRC, LVS and every other check pass there. Against run top-14
(SIGNOFF FAIL: hold -6.0 ps, 90 slew pins, IR 4.16%) the top now has the
partitions' own M7 grids and a 4 um M8/M9 mesh, the routing ECO, the west
slices' scan ports in the west strip and the clock port's buffer in the
channel's mouth. The cause of both remaining misses is the same: no
buffer may stand in the channels, so repair buffers on the nets that run
through a channel are pushed to its end and stacked, and the port nets run
the 100 um of channel alone; rebuilding the stacked buffers of the east
slices' scan nets turned -106.7 ps into +49.6 ps on placement estimates
(probe channel-probe-1), and the scan output ports still need buffers
inside the channel. The fix is now a closure ECO stage on the routed top
(`make flow-rmu_top-eco`, run top-17 at commit a9ec26f): on top-16's routed database it
replaced the 124 stacked buffers of those 16 scan nets with repeaters every
50 um inside the channels and the spine, put repeaters on the 24 other data
nets over 81 ps on the extraction, split the clock net behind `wire47731`,
and read setup +11.0 ps and hold +5.1 ps after its repairs, with the
changed nets estimated. It routed every net again to 0 violations
(127.4 minutes on twelve cores). On its final layout, signoff's slack and
electrical checks alone (a partial run, no sign-off) read setup +14.8 ps
and hold +4.2 ps, every slack item met, and 10 data pins over 90 ps at SS
(worst `scan_out[23]` 190.3 ps), the output ports of the top's own scan
chains in the middle channel, whose buffers the stage left alone. The
top's full signoff on that layout has not been run, so its verdict stays
run top-16's. The own clock-slew
check also misses on top-16 (68.2 ps at SS on one buffer that slew repair
put on a clock net). B0: the slice
(run b0-2, reproduced by run b0-8) and the walker (run b0-7) are signed
off (SIGNOFF PASS; hold +1.3 and +2.2 ps at 10 ps uncertainty, worst data
slew 67.7 and 69.7 ps, 0.82% and 0.75% of instances changed). The top's
B0 has not run, and release 1.0 has not been made. Every miss is in
`signoff/pending` and `runs/`.

## RTL freeze

The RTL is frozen from the commit that declares it here. The complete
signoff runs of every level called for no RTL change: the top's misses
are in timing, slew and the clock tree, and in the simulator build. From
now on an RTL change needs a reason from a report, a review or a failing
test, and its commit names it.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its record,
and were taken at commits cf82bc9 to 823f8e5 (partitions) and f12b86c (the
top, run top-16). SRAM and register-file timing rests on typical-only
views with a 10% derate, so those figures are estimates. The partitions'
figures come from their routed layouts of runs slice-11 (the same layout
as slice-10) and walker-14; the top's from run top-16, whose signoff read
those partitions.

| target | limit | measured | run |
|---|---|---|---|
| outline (die area) | slice 15,900, walker 9,600, top 148,000 um2 | slice 15,753, walker 9,490, top 147,516 um2 (signoff's goals pass at every level) | slice-11, walker-14, top-16 |
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | slice +26.3 ps, walker +39.6 ps (signoff); top -20.8 ps on two partition scan inputs from the middle channel (signoff, a miss; TT +100.5 ps) | slice-11, walker-14, top-16 |
| hold at every corner, 5 ps uncertainty | >= 0 | slice +3.0 ps, walker +5.2 ps, top +2.8 ps at FF (signoff; top-14: -6.0 ps) | slice-11, walker-14, top-16 |
| port budgets | locked limits | in the SDC; `signoff --early` passes on the placed slice and walker and on the synthesized top | CI |
| hit latency, west to east, no contention | at most 10 cycles | 8 cycles, every hit alike | bench test=workload |
| lookups a cycle to different slices | at least 1.95 | 2.00 | bench test=workload |
| bench, coverage, mutants | pass | pass at every level; the top's mutants pass with one survivor that no test can tell apart (in `signoff/pending`) | function checks |
| utilization | 52% slice, 54% walker | 52.0%, 53.3% (routed, own cell-mix check) | slice-11, walker-14 |
| max transition | 90 ps data, 60 ps clock | slice and walker pass signoff's electrical and clocks checks (own clock slew 55.7 and 52.9 ps); top: 34 data pins over 90 ps at SS, worst scan_out[15] 227 ps (signoff, a miss; top-14: 90 pins), clock pins pass signoff, own clock slew 68.2 ps at SS on one slew-repair buffer on a clock net (a miss) | slice-11, walker-14, top-16 |
| port-register skew | 50 ps window | slice 11.5 ps (signoff, slice-10); walker passes signoff's clock check; top 47.2 ps at SS (signoff) | slice-10, walker-14, top-16 |
| SLVT share of cells | at most 25% | slice 8.7%, walker 8.5%, top 5.3% | slice-11, walker-14, top-16 |
| hold buffers | under 10% slice, 8% elsewhere | slice 2.13%, walker 5.05%, top 4.60% of cell area | slice-11, walker-14, top-16 |
| static IR drop | top 2%, 3% a rail over the levels | slice 0.64%, walker 0.43%, top 1.41% VDD and 1.45% VSS (signoff; top-14: 4.16%); over the levels 2.00% and 2.09% (own check) | slice-11, walker-14, top-16 |
| power at TT, workload | no limit | slice 54.6 mW, walker 20.2 mW; top 275.4 mW with every partition's own power | slice-11, walker-14, top-16 |
| placed cells, all levels | about 145,000 (corrected plan) | 145,546: slice 16,151 (x4), walker 23,154, top's own 57,788 | slice-11, walker-14, top-16 |
| top channels | at most 12 um, plain | widest 11.90 um (own channel check) | top-16 |
| flat timing | met | setup -43.8 ps (the slice scan inputs of the top's setup miss), hold -2.2 ps inside the walker, top's own hold +2.8 ps, on one SPEF joined across the partition edges (a miss) | flat-4 |
| DRC, LVS, antennas | clean | pass in signoff at every level (A0) and for the slice's and walker's B0; the kit has no antenna rules | slice-11, walker-14, top-16, b0-7, b0-8 |
| B0: hold at 10 ps uncertainty, data slew 70 ps, at most 3% changed | met | slice: SIGNOFF PASS, hold +1.3 ps at FF, worst data slew 67.7 ps, 0.82% changed; walker: SIGNOFF PASS, hold +2.2 ps at FF, setup +37.1 ps, worst data slew 69.73 ps, 0.75% changed; top not run | b0-8, b0-7 |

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
| `make model-vs-flat-a0` | the top timed with the partitions as their hand-off views and flat, at every corner (run handoff-1) |
| `make model` | the Murphi protocol models (outside CI, about 11 minutes) |
| `make check-targets-fails` | shows that each own check refuses its bad input; `make check-eco-changes-fails` and `make handoff-check-fails` do the same for the ECO's change count and the hand-off check |
| `make -f scripts/targets/targets.mk check-verilator-life` | shows whether the installed Verilator still has the life fault that the bench's west sender avoids (reduced case, run gatesim-1); part of `make signoff` |
| `make -f scripts/targets/targets.mk check-gate-sim` | the bench on the top's final netlist in the project's own Verilator build, for investigations of the gate simulation |
| `make -f scripts/targets/targets.mk port-skew LEVEL=...` | clock arrival at a level's port registers by mode and corner, for the run records (signoff's clock check judges it) |
| `make -f scripts/targets/targets.mk margins LEVEL=...` | the ECO margin counts of a final layout (endpoints under 5 ps of hold slack, data nets at 70 to 90 ps), for the run records |
| `make flow-rmu_top-eco` | the closure ECO on the routed top (`flow/rmu_top/eco/closure_eco.tcl`): repeaters inside the channels on the scan nets that run through them, repeaters on data nets over the slew target, clock buffers upsized, setup and hold repaired; the top's final stage starts from it (run top-17) |
| `make flow FLOW_ROUTE_ECO='...'` | the levels whose routing ends with the ECO in the router's session (`flow/scripts/post_routing_eco.tcl`): every level by default (the top from run top-15) |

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
