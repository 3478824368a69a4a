# Front-end constraints, functional mode, 1.2 GHz grade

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

# The SRAM macros have a typical view only, so they take a 10% derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# AXI4 slave, 410 ps outside the die and 20 ps for the top's port buffer and the west strip
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 430 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 430 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Thread control and status to the CSR block
set_input_delay {*}$core -max 508 [get_ports ctl_*]
set_input_delay {*}$core -min 0 [get_ports ctl_*]
set_output_delay {*}$core -max 508 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# Accumulator commands to the top
set_output_delay {*}$core -max 508 [get_ports accc_*]
set_output_delay {*}$core -min 0 [get_ports accc_*]

# Lane operations, load rows and store rows across the channel. The operations and load rows leave the issue stage
# and the row aligner deep in the front end, so they keep 400 ps here, and the lanes' port flops take 250 ps.
set lane_out [get_ports {op_* ld_*}]
set_output_delay {*}$core -max 408 $lane_out
set_output_delay {*}$core -min 0 $lane_out
set_input_delay {*}$core -max 508 [get_ports st_*]
set_input_delay {*}$core -min 0 [get_ports st_*]

# Synchronized core reset from the top's reset register beside the pin, which also gates the AXI4 ready and valid
# outputs: 150 ps for the top leaves 228 ps for the gated outputs between 430 ps outside and the pin
set_input_delay {*}$core -max 150 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$core -max 430 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 430 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
