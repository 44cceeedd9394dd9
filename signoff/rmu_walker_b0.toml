include = "signoff/rmu_walker.limits.toml"
design = "designs/rmu_walker.json"

# B0 is the walker's A0 layout after the hold and transition ECO (eco/b0.mk).
[vars]
b0 = "build/b0/rmu_walker"

[files]
synth = "$b0/a0_synth.v"
odb = "$b0/results/asap7/rmu_walker/b0/6_final.odb"
gds = "$b0/results/asap7/rmu_walker/b0/6_final.gds"

# The B0 hold uncertainty, 5 ps over A0's in every mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

# The ECO keeps the floorplan, pins, macros, grid and clock tree of A0's
# routed level; cells and signal wires may change within the 3% that
# scripts/targets/eco_changes.py counts.
[frozen]
start = "$b0/a0_start.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The top-level bench around the walker needs the top's memories too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/constraints/rmu_walker/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rmu_walker/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan is inserted after the floorplan and stitched after placement. Both controls are held off, as the functional bench never raises them."

[[allow]]
what = "unread_input"
names = ["ptw_rsp_data[11]", "ptw_rsp_data[75]", "ptw_rsp_data[139]", "ptw_rsp_data[203]", "ptw_rsp_data[267]", "ptw_rsp_data[331]", "ptw_rsp_data[395]", "ptw_rsp_data[459]"]
reason = "Bit 11 of each of the eight table entries in a response line is reserved in the entry format (Eggplant-RMU specification, Translation), and the walker ignores it."

# PORT BUDGETS
# Every port meets a register at the partition edge. The spine of the top
# takes the time outside, and the page-table pins add the top's port buffer
# and wire to its own east budget (the specification's partition budgets).
[[timing.port]]
name = ["cfg_root*", "wr_*", "wa_*", "fill_*", "wrpt_*", "rt_*", "sd_*", "flush_*", "init_done", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ptw_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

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
