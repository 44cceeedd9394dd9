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

**Status: not signed off at every level; RTL frozen.** The slice is
signed off at its new outline, in both revisions: A0 (run slice-10,
SIGNOFF PASS, 52.0%, die 15,753 um2, setup +26.3 ps, hold +3.0 ps) and B0
(run b0-1, SIGNOFF PASS, hold +1.3 ps at 10 ps uncertainty, worst data
slew 68.8 ps, 0.44% of instances changed). The walker, routed again at its
new outline (run walker-13, 53.3%, die 9,490 um2, hold buffers 5.05% of
cell area), meets slack at every corner (setup +37.2 ps, hold +5.2 ps) and
passes routing, DRC and LVS, but two port nets miss the 90 ps data slew
(109.3 ps at `ptw_req_line[11]`), so it is SIGNOFF OPEN with that row
pending. The top on the
new partitions (run top-13) balanced its clock groups to 21.9 ps and cut
the tree step's hold buffers from 6,044 to 934, but its gate-ordered scan
chains overflowed global routing in the spine, so the top's chains are one
serpentine again and the top is still to be routed on the new partitions.
The top's signed-off figures below are those of run top-12 on the earlier
partitions (SIGNOFF OPEN). Its gate simulation, power and IR now run in
signoff, since the bench drives its west link after the scoreboard call,
which avoids a Verilator 5.046 fault (runs gatesim-1 and gatesim-2). B0 of
the walker and the top has not run, and release 1.0 has not been made.
Every miss is in `signoff/pending` and `runs/`.

## RTL freeze

The RTL is frozen from the commit that declares it here. The complete
signoff runs of every level called for no RTL change: the top's misses
are in timing, slew and the clock tree, and in the simulator build. From
now on an RTL change needs a reason from a report, a review or a failing
test, and its commit names it.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its record,
and were taken at commit 0d87c70 and the commits before it. SRAM and
register-file timing rests on typical-only views with a 10% derate, so
those figures are estimates. The partitions' figures come from their
routed layouts of runs slice-10 and walker-13; the top's from its routed
layout of run top-12, on the earlier partitions.

| target | limit | measured | run |
|---|---|---|---|
| outline (die area) | slice 15,900, walker 9,600, top 148,000 um2 | slice 15,753 (signoff goal passes), walker 9,491 um2; top 147,516 um2 on the new partitions (floorplan of run top-13), 147,934 in run top-12 | slice-10, walker-12, top-13 |
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | slice +26.3 ps, walker +37.2 ps (signoff); top -9.9 ps on one endpoint (signoff) | slice-10, walker-13, top-12 |
| hold at every corner, 5 ps uncertainty | >= 0 | slice +3.0 ps, walker +5.2 ps at FF (signoff); top -27.5 ps at FF, 540 endpoints (signoff) | slice-10, walker-13, top-12 |
| port budgets | locked limits | in the SDC; `signoff --early` passes on the placed slice and walker and on the synthesized top | CI |
| hit latency, west to east, no contention | at most 10 cycles | 8 cycles, every hit alike | bench test=workload |
| lookups a cycle to different slices | at least 1.95 | 2.00 | bench test=workload |
| bench, coverage, mutants | pass | pass at every level; the top's mutants pass with one survivor that no test can tell apart (in `signoff/pending`) | function checks |
| utilization | 52% slice, 54% walker | 52.0%, 53.3% (routed, own cell-mix check) | slice-10, walker-12 |
| max transition | 90 ps data, 60 ps clock | slice passes signoff's electrical and clocks checks (own clock slew 55.7 ps); walker: 3 data pins over 90 ps on two port nets, worst 109.3 ps (a miss), own clock slew 52.8 ps; top 311 data pins over 90 ps at SS and 28 clock-tree pins over 60 ps (misses) | slice-10, walker-13, top-12 |
| port-register skew | 50 ps window | slice 11.5 ps (signoff); top 126 ps (signoff, a miss); top-13's clock groups balanced to 21.9 ps after the tree | slice-10, top-12, top-13 |
| SLVT share of cells | at most 25% | slice 8.7%, walker 8.6%, top 5.2% | slice-10, walker-12, top-12 |
| hold buffers | under 10% slice, 8% elsewhere | slice 2.13%, walker 5.05%, top 4.73% of cell area | slice-10, walker-12, top-12 |
| static IR drop | top 2%, 3% a rail over the levels | slice 0.64%, walker 0.43% (signoff); top 3.19% VDD and 5.15% VSS at the register files (signoff on the layout of top-12, a miss; the grid there is reinforced for the next top run) | slice-10, gatesim-2 |
| power at TT, workload | no limit | slice 54.6 mW; top 56.97 mW as signoff counts it (partitions from their views) | slice-10, gatesim-2 |
| placed cells, all levels | about 145,000 (corrected plan) | 144,678: slice 16,151 (x4), walker 23,139, top's own 56,935 | slice-10, walker-12, top-12 |
| top channels | at most 12 um, plain | widest 11.93 um (own channel check) | top-12 |
| flat timing | met | setup -33.8 ps, hold -27.5 ps on one SPEF joined across the partition edges (a miss) | flat-2 |
| DRC, LVS, antennas | clean | pass in signoff for the slice (A0 and B0) and the top (top-12); the kit has no antenna rules | slice-10, b0-1, top-12 |
| B0: hold at 10 ps uncertainty, data slew 70 ps, at most 3% changed | met | slice: SIGNOFF PASS, hold +1.3 ps at FF, worst data slew 68.8 ps, 0.44% changed; walker and top not run | b0-1 |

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
| `make flow FLOW_ROUTE_ECO='...'` | the levels whose routing ends with the ECO in the router's session (`flow/scripts/post_routing_eco.tcl`): the slice and the walker by default |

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
| `scripts/` | own checks of the targets that `signoff` does not measure, and the hand-off |
| `doc/` | specification, interface, models, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests and the project's own test inputs (`tests/cases/`) |
