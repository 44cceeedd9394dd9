include = "signoff/rmu_slice.limits.toml"
design = "designs/rmu_slice.json"

# B0 is the slice's A0 layout after the hold and transition ECO (eco/b0.mk).
[vars]
b0 = "build/b0/rmu_slice"

[files]
synth = "$b0/a0_synth.v"
odb = "$b0/results/asap7/rmu_slice/b0/6_final.odb"
gds = "$b0/results/asap7/rmu_slice/b0/6_final.gds"

# The B0 hold uncertainty, 5 ps over A0's in both modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

# The ECO keeps the floorplan, pins, macros, grid and clock tree of A0's
# routed slice; cells and signal wires may change within the 3% that
# scripts/targets/eco_changes.py counts.
[frozen]
start = "$b0/a0_start.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top-level bench around the slice needs the other memories too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/constraints/rmu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rmu_slice/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan is inserted after the floorplan and stitched after placement. Both controls are held off, as the functional bench never raises them."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice has no clock gate or reset bypass, so its test_mode port, which every partition carries for the same scan interface, reads nothing."

# PORT BUDGETS
# Every port meets a register at the partition edge, and the spine of the top
# takes the time outside (the specification's partition budgets).
[[timing.port]]
name = ["lk_*", "fill_*", "sd_*", "cpl_*", "res_*", "rpt_*", "init_done", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
