# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# DRIVERS, LOADS AND SLEW
# The timing views are written without a driving cell, since write_timing_model
# would count its delay into every arc of the view.
if {![info exists ::env(RMU_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 90 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Walk requests, fills, reports, retires, shootdown steps and flushes on the spine
set spine_inputs [get_ports -filter "direction == input" {cfg_root* wr_* fill_* rt_* sd_* flush_*}]
set_input_delay {*}$core -max 550 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set spine_outputs [get_ports -filter "direction == output" {wa_* fill_* wrpt_* sd_* flush_* init_done}]
set_output_delay {*}$core -max 450 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Page-table port, wired straight to the east ports of the top
# The top's budget (450 ps in, 500 ps out) plus 50 ps for its port buffer and wire.
set ptw_inputs [get_ports -filter "direction == input" ptw_*]
set_input_delay {*}$core -max 500 $ptw_inputs
set_input_delay {*}$core -min 0 $ptw_inputs
set ptw_outputs [get_ports -filter "direction == output" ptw_*]
set_output_delay {*}$core -max 550 $ptw_outputs
set_output_delay {*}$core -min 0 $ptw_outputs

# Reset from the top
set_input_delay {*}$core -max 550 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test controls
# Both are static in functional mode, and shift runs at 5 ns. The flow still
# times them, from the clock edge, so that their trees reach every flop and
# clock gate within one core period.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan chains, wired through the top to its south edge
set_input_delay {*}$core -max 700 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
