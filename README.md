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

![placed top](doc/images/rmu_top_place.png)

**Status: not signed off.** The slice and the walker are routed to GDS with
no router violation (runs slice-8 and walker-9) and have full sign-off runs:
the slice gives SIGNOFF PASS (run slice-8), the walker SIGNOFF OPEN (run
walker-11: 26 checks pass; slack misses by 3.7 ps for setup and 1.0 ps for
hold on one path each, on the pending list). The top is built on the
routed partitions' views through its clock tree, with its clock trunk laid
by hand (runs top-8 and top-9), but global routing has not yet converged:
the spine overflowed at 40 um (top-8), at 56 um the overflow moved to the
east strip beside the walker (top-9), and with that strip at 16 um 266
overflow remain, all at the AXI ports over the walker's north-west corner
(top-10). So
the top has no routed database, sign-off run or flat timing yet (see the
pending list). The picture above is the placed top of run
top-9, coloured by cell density: the top's logic gathers in the spine
between the slice rows, most of all at the middle channel and beside the
walker, and leaves the west strip and the rows south of the walker nearly
empty. The misses found so far stand in `runs/` and in the pending list.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its record.
Placement figures use ideal clocks and estimated wires, and SRAM timing rests
on typical-only views with a 10% derate, so they are estimates. The
partitions' figures come from their routed layouts and signoff runs; every
layout target of the top is open until it is routed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | slice +15.4 ps; walker -3.7 ps on one path (signoff, routed); top not routed | slice-8, walker-11 |
| hold at SS and FF, 5 ps uncertainty | >= 0 | slice +3.5 ps; walker -1.0 ps at one SRAM enable, FF (signoff, every mode and corner) | slice-8, walker-11 |
| port budgets | locked limits | in the SDC; `signoff --early` passes on the placed slice and walker and on the synthesized top | CI, commit of this README |
| hit latency, west to east, no contention | at most 10 cycles | 8 cycles, every hit alike | bench test=workload |
| lookups a cycle to different slices | at least 1.95 | 2.00 | bench test=workload |
| bench, coverage, mutants | pass | pass at every level (slice mutants 30/30, 18/20 control) | function checks, commit of this README |
| utilization | 52% slice, 54% walker | 50.8%, 57.5% (routed; both outside their 1-point band) | slice-8, walker-9 |
| max transition | 90 ps data, 60 ps clock | slice and walker pass signoff's electrical check; own clock-slew script on the final layouts: walker 49.9 ps, slice 60.8 ps at five leaf buffer inputs (a miss) | slice-8, walker-9 |
| SLVT share of cells | at most 25% | slice 8.8%, walker 8.1% (own cell-mix script, final layouts) | slice-8, walker-9 |
| hold buffers | under 10% slice, 8% elsewhere | slice 2.15%, walker 8.38% of cell area (the walker misses); the top's tree step added 10,892 | slice-8, walker-9, top-8 |
| static IR drop | 3% a rail (1% + 2%) | slice 0.60%, walker 0.43% (signoff, each within its 1%); top not run | slice-8, walker-11 |
| placed cells, all levels | about 115,000 | about 126,700: slice 14,955 (x4), walker 19,479, top's own 47,407 | slice-6, walker-5, top-4 |
| top channels | at most 12 um, plain | 11.9 um, no cell in them; floorplan check passes | top-5 (trial placement) |
| DRC, LVS, antennas | clean | slice and walker: DRC and LVS pass in signoff (antennas: the kit has no rules); router violations 0 | slice-8, walker-11 |

## Building and testing

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3 with pytest, and the sign-off command `signoff`,
which is required: only its SIGNOFF PASS counts as signed off. `make model`
also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, model tests, bench, coverage and mutants at every level, slice through placement, early sign-off of every level, floorplan check |
| `make flow` | every level to GDS, with its placement report and pictures |
| `make signoff` | every level from its RTL to GDS, then `signoff run` on each, the own target scripts and the hand-off views |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC of each level in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI, about 11 minutes) |
| `make check-targets-fails` | shows that each own check refuses its bad input |
| `make -f scripts/targets/targets.mk margins LEVEL=...` | the ECO margin counts of a final layout (endpoints under 5 ps of hold slack, data nets at 70 to 90 ps), for the run records |
| `make flow FLOW_ROUTE_ECO='rmu_slice ...'` | ends the named levels' routing with the ECO in the router's session (`flow/scripts/post_routing_eco.tcl`, run slice-eco-1); no routed level uses it yet |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file: `common/`, `slice/`, `walker/`, `top/` |
| `tb/` | the top-level testbench and the memory models |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks of the targets that `signoff` does not measure |
| `doc/` | specification, interface, models, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests and the project's own test inputs (`tests/cases/`) |
