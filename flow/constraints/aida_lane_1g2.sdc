# Lane constraints, functional mode, 1.2 GHz grade

# Core clock
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock transition: 80 ps at every clock-tree pin, at every corner. 80 ps is an index point of the libraries'
# tables, which are characterised from 5 to 320 ps, so the registers' clock-to-output, setup and hold are read
# inside the tables, and it is under a tenth of the shortest period (833 ps), so that the edges keep the tree's
# skew and its delay spread between corners small. The trees are built to it at SS.
set_max_transition 80 -clock_path [all_clocks]

# Scan is off in functional mode, so the scan enable and the clock-gate test enable are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so they take a 10% derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Operations, load rows and accumulator rows from the channel, into port flops beside the north pins
set channel_in [get_ports {op_* ld_* acc_*}]
set_input_delay {*}$core -max 558 $channel_in
set_input_delay {*}$core -min 0 $channel_in

# Store rows into the channel
set_output_delay {*}$core -max 508 [get_ports st_*]
set_output_delay {*}$core -min 0 [get_ports st_*]

# Partial sums into the top's pair adders, which take 558 ps of the cycle for the wire and the add
set_output_delay {*}$core -max 558 [get_ports psum_*]
set_output_delay {*}$core -min 0 [get_ports psum_*]

# Synchronized core reset from the top
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$core -max 430 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 430 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
