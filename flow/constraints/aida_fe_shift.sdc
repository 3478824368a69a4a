# Front-end constraints, scan shift mode

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock transition: the same 80 ps as in functional mode, since shift runs on the same trees
set_max_transition 80 -clock_path [all_clocks]

# Shift holds the scan enable high and forces every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take a 10% derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port at 40% of the shift cycle
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
