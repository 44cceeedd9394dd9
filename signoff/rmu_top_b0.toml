include = ["signoff/rmu_top.limits.toml", "signoff/rmu_top.bumps.toml"]
design = "designs/rmu_top.json"

# B0 is the top's A0 layout after the hold and transition ECO (eco/b0.mk).
[vars]
b0 = "build/b0/rmu_top"
b0_slice = "build/b0/rmu_slice"
b0_walker = "build/b0/rmu_walker"

[files]
synth = "$b0/a0_synth.v"
odb = "$b0/results/asap7/rmu_top/b0/6_final.odb"
gds = "$b0/results/asap7/rmu_top/b0/6_final.gds"

# The B0 hold uncertainty, 5 ps over A0's in every mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

# The ECO keeps the floorplan, pins, macros, grid and clock tree of A0's
# routed level; cells and signal wires may change within the 3% that
# scripts/targets/eco_changes.py counts.
[frozen]
start = "$b0/a0_start.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened partitions, from their own builds
[[macro]]
name = "rmu_slice"
lef = "$b0_slice/results/asap7/rmu_slice/b0/rmu_slice.lef"
gds = "$b0_slice/results/asap7/rmu_slice/b0/6_final.gds"
lib = { slow = "$b0_slice/results/asap7/rmu_slice/b0/rmu_slice_slow.lib", typical = "$b0_slice/results/asap7/rmu_slice/b0/rmu_slice_typical.lib", fast = "$b0_slice/results/asap7/rmu_slice/b0/rmu_slice_fast.lib" }

[[macro]]
name = "rmu_walker"
lef = "$b0_walker/results/asap7/rmu_walker/b0/rmu_walker.lef"
gds = "$b0_walker/results/asap7/rmu_walker/b0/6_final.gds"
lib = { slow = "$b0_walker/results/asap7/rmu_walker/b0/rmu_walker_slow.lib", typical = "$b0_walker/results/asap7/rmu_walker/b0/rmu_walker_typical.lib", fast = "$b0_walker/results/asap7/rmu_walker/b0/rmu_walker_fast.lib" }

[[mode]]
name = "func"
sdc = ["eco/constraints/rmu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rmu_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan is inserted after the floorplan and stitched after placement. Both controls are held off, as the functional bench never raises them."

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronised in rmu_reset_sync"

# Shift mode has no entry for rst_n: signoff searches no crossing in shift
# mode (it only shifts the chains there), so an entry for it matched nothing
# and failed (run top-12). In shift mode the synchroniser's flops are part of
# a scan chain and test_mode holds the synchronised reset inactive.

# PORTS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["req_hdr0[108]", "req_hdr0[109]", "req_hdr0[110]", "req_hdr0[111]", "req_hdr0[112]", "req_hdr0[113]", "req_hdr0[114]", "req_hdr0[115]", "req_hdr0[116]", "req_hdr0[117]", "req_hdr0[118]", "req_hdr0[119]", "req_hdr0[120]", "req_hdr0[121]", "req_hdr0[122]", "req_hdr0[123]", "req_hdr0[124]", "req_hdr0[125]", "req_hdr0[126]", "req_hdr0[127]",
         "req_hdr1[108]", "req_hdr1[109]", "req_hdr1[110]", "req_hdr1[111]", "req_hdr1[112]", "req_hdr1[113]", "req_hdr1[114]", "req_hdr1[115]", "req_hdr1[116]", "req_hdr1[117]", "req_hdr1[118]", "req_hdr1[119]", "req_hdr1[120]", "req_hdr1[121]", "req_hdr1[122]", "req_hdr1[123]", "req_hdr1[124]", "req_hdr1[125]", "req_hdr1[126]", "req_hdr1[127]"]
reason = "The request header's 20 reserved bits [127:108] carry nothing (architecture, request header); the ingress drops them at its input register."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Every configuration register is a 32-bit word, so the byte offset within the word is not decoded; the byte lanes come from s_axi_wstrb."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "Every AXI4-Lite access completes with OKAY: writes outside the register map are ignored and reads there return zero, so no SLVERR or DECERR is ever given."

[[allow]]
what = "constant_output"
names = ["xlt_hdr0[120]", "xlt_hdr0[121]", "xlt_hdr0[122]", "xlt_hdr0[123]", "xlt_hdr0[124]", "xlt_hdr0[125]", "xlt_hdr0[126]", "xlt_hdr0[127]",
         "xlt_hdr1[120]", "xlt_hdr1[121]", "xlt_hdr1[122]", "xlt_hdr1[123]", "xlt_hdr1[124]", "xlt_hdr1[125]", "xlt_hdr1[126]", "xlt_hdr1[127]"]
reason = "The translated header's fields fill bits [119:0] (architecture, translated header); the top eight bits of the 128-bit beat are sent as zero."

# PORT BUDGETS
# The specification gives scan ports no functional budget. They take the
# south edge's 500 ps each way, as written in the SDC.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
