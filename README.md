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

**Status: not signed off; RTL frozen.** Every level is routed to GDS with
no router violation and has a complete signoff run: the slice (run slice-8,
SIGNOFF PASS), the walker (run walker-9, SIGNOFF OPEN: 26 checks pass,
slack misses of 3.7 ps setup and 1.0 ps hold on one path each) and the top
on the partitions' views (run top-12, picture above: die 575.53 x
257.04 um, utilization 56.9%; SIGNOFF OPEN, 22 checks pass, DRC and LVS
among them, and everything else is on the pending list). The top misses slack (hold -27.5 ps at FF on 540 endpoints,
most on egress scan inputs; setup -9.9 ps at one), data slew (311 pins over
90 ps) and the clock checks (port-register skew 126 ps against 50 ps; 7
clock pins over 60 ps at TT). Its gate simulation, power and IR fail in
signoff's simulator build, not in the netlist (run gatesim-1): the
project's own gate simulation of the final netlist passes all 24 bench
runs in their place, and the top's power and IR have no figure. Flat
timing runs and fails (setup -17.9 ps, hold -35.7 ps). A routing ECO of
the top in the router's session was tried on a copy (run top-eco-1): hold
met, but setup broke on delay cells that its slew repair used as wire
buffers; it is not used. Every miss is in `signoff/pending` and `runs/`.

## RTL freeze

The RTL is frozen from the commit that declares it here. The complete
signoff runs of every level called for no RTL change: the top's misses
are in timing, slew and the clock tree, and in the simulator build. From
now on an RTL change needs a reason from a report, a review or a failing
test, and its commit names it.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its record.
Placement figures use ideal clocks and estimated wires, and SRAM timing rests
on typical-only views with a 10% derate, so they are estimates. The
partitions' figures come from their routed layouts and signoff runs; every
layout figures of the top come from its routed layout of run top-12.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | slice +15.4 ps; walker -3.7 ps on one path; top -9.9 ps on one endpoint (signoff, routed, every mode and corner) | slice-8, walker-11, top-12 |
| hold at SS and FF, 5 ps uncertainty | >= 0 | slice +3.5 ps; walker -1.0 ps at one SRAM enable, FF; top -27.5 ps at FF, 540 endpoints (signoff, every mode and corner) | slice-8, walker-11, top-12 |
| port budgets | locked limits | in the SDC; `signoff --early` passes on the placed slice and walker and on the synthesized top | CI, commit of this README |
| hit latency, west to east, no contention | at most 10 cycles | 8 cycles, every hit alike | bench test=workload |
| lookups a cycle to different slices | at least 1.95 | 2.00 | bench test=workload |
| bench, coverage, mutants | pass | pass at every level (slice mutants 30/30, 18/20 control); the top's mutants pass with one survivor that no test can tell apart (in `signoff/pending`) | function checks, top-12 |
| utilization | 52% slice, 54% walker | 50.8%, 57.5% (routed; both outside their 1-point band); top 56.9%, set by the partitions | slice-8, walker-9, top-12 |
| max transition | 90 ps data, 60 ps clock | slice and walker pass signoff's electrical check; own clock-slew script on the final layouts: walker 49.9 ps, slice 60.8 ps at five leaf buffer inputs (a miss); top: 311 data pins over 90 ps at SS and 7 clock pins over 60 ps at TT (signoff's electrical and clocks checks), and 28 clock-tree pins over 60 ps at SS in the own clock-slew script, worst 127.3 ps at the leaf buffer of the register files' clock (misses) | slice-8, walker-9, top-12 |
| SLVT share of cells | at most 25% | slice 8.8%, walker 8.1%, top 5.2% (own cell-mix script, final layouts) | slice-8, walker-9, top-12 |
| hold buffers | under 10% slice, 8% elsewhere | slice 2.15%, walker 8.38%, top 4.73% of cell area (the walker misses) | slice-8, walker-9, top-12 |
| static IR drop | 3% a rail (1% + 2%) | slice 0.60%, walker 0.43% (signoff, each within its 1%); top: no figure, since signoff's workload run fails in its simulator build (run gatesim-1) | slice-8, walker-11, top-12 |
| placed cells, all levels | about 115,000 | 146,076 on the final layouts: slice 16,163 (x4), walker 24,489, top's own 56,935 (own cell-count check fails) | slice-8, walker-9, top-12 |
| top channels | at most 12 um, plain | widest 11.93 um on the final layout (own channel check passes) | top-12 |
| DRC, LVS, antennas | clean | DRC and LVS pass in signoff at every level (antennas: the kit has no rules); router violations 0 at every level | slice-8, walker-11, top-12 |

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
| `make -f scripts/targets/targets.mk check-gate-sim` | the bench on the top's final netlist, with Verilator's life optimisation off, in place of signoff's gate simulation there (run gatesim-1); part of `make signoff` |
| `make -f scripts/targets/targets.mk margins LEVEL=...` | the ECO margin counts of a final layout (endpoints under 5 ps of hold slack, data nets at 70 to 90 ps), for the run records |
| `make flow FLOW_ROUTE_ECO='rmu_slice ...'` | ends the named levels' routing with the ECO in the router's session (`flow/scripts/post_routing_eco.tcl`; tried on copies in runs slice-eco-1, walker-eco-2 and top-eco-1); no routed level uses it yet |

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
