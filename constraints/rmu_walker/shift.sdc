# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates pass every edge in test mode.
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

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Half the shift period outside, so that the top keeps its 40% and a wire to every partition pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
