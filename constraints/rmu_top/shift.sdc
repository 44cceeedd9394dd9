# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates pass every edge in test mode, so the AXI registers run on core_clk.
set_case_analysis 1 [get_ports test_mode]

# CORE CLOCK
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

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
# 40% of the shift period each way
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {req_* xlt_* cpl_* ptw_* s_axi_* axi_clk_en scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# RESET
# rst_n is asynchronous and goes only to the reset synchroniser, which is
# bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
