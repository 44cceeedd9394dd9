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

![placed slice](doc/images/rmu_slice_place.png)

**Status: not signed off.** Every level is synthesized and placed at full
size. Clock trees, routing, GDS and the full sign-off run are not done yet.

## Targets and results

TARGETS_TABLE

## Building and testing

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3 with pytest, and the sign-off command `signoff`,
which is required: only its SIGNOFF PASS counts as signed off. `make model`
also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI set: lock, model tests, bench, coverage and mutants at every level, slice through placement, early sign-off of every level, floorplan check |
| `make flow` | every level through placement and its timing views |
| `make model` | the Murphi protocol models (outside CI, about 11 minutes) |
| `make check-targets-fails` | shows that each own check refuses its bad input |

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
