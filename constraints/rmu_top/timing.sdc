# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]

# AXI CLOCK
# The AXI registers sit behind the clock gate of rmu_clock_div, which passes every
# other core edge as axi_clk_en gives it. The clock is made on the gate's output,
# the gate being found as the one that axi_clk_en enables, through as many
# port and repair buffers as placement puts on the way.
# The layout flow loads the slow and fast corners in one session, where a
# generated clock takes the slow corner's latency up to its gate at the fast
# corner too; the flow's hold repair then filled core-to-AXI paths with
# buffers that left setup at -187 ps (run top-11). The top's flow
# configuration therefore sets RMU_FLOW_AXI_AS_CORE, and its sessions leave
# out the AXI clock and the AXI ports' budgets: they time the AXI registers
# by core_clk through the gate, which is the same one-cycle relation, since
# the AXI edges fall on core edges. Sign-off, the flat timing and the
# hand-off views read this file without it and time the AXI clock.
set rmu_axi_clock [expr {![info exists ::env(RMU_FLOW_AXI_AS_CORE)] || !$::env(RMU_FLOW_AXI_AS_CORE)}]
if {$rmu_axi_clock} {
  set axi_gate [get_cells -filter "ref_name =~ ICG*" [get_fanout -from [get_ports axi_clk_en] -flat -only_cells -levels 16]]
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# DRIVERS, LOADS AND SLEW
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 90 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {$rmu_axi_clock} {
  set axi [at_mean_arrival axi_clk]
}

# West request link
set_input_delay {*}$core -max 400 [get_ports {req_valid* req_hdr*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_hdr*}]
set_output_delay {*}$core -max 500 [get_ports req_credit*]
set_output_delay {*}$core -min 0 [get_ports req_credit*]

# East translated link, completions and page-table port
set east_inputs [get_ports -filter "direction == input" {xlt_* cpl_* ptw_*}]
set_input_delay {*}$core -max 450 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set east_outputs [get_ports -filter "direction == output" {xlt_* cpl_* ptw_*}]
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AXI phase enable, half a core period
set_input_delay {*}$core -max 500 [get_ports axi_clk_en]
set_input_delay {*}$core -min 0 [get_ports axi_clk_en]

# AXI4-Lite and interrupt on the north edge
if {$rmu_axi_clock} {
  set_input_delay {*}$axi -max 900 [get_ports -filter "direction == input" s_axi_*]
  set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
  set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
  set_output_delay {*}$axi -max 900 $axi_outputs
  set_output_delay {*}$axi -min 0 $axi_outputs
} else {
  # The flow's sessions keep the AXI ports' hold budgets, on core_clk, whose
  # edges the AXI edges fall on: left out, 9 AXI data inputs missed hold at
  # signoff in shift mode (run top-12). The setup budgets, against the AXI
  # clock's two core periods, are timed by signoff only.
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" s_axi_*]
  set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {s_axi_* irq}]
}

# Test controls on the south edge
# Both are static in functional mode, and shift runs at 5 ns. The flow still
# times them, from the clock edge, so that their trees reach every flop and
# clock gate within one core period.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan chains on the south edge
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous and goes only to the reset synchroniser, which is
# bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
