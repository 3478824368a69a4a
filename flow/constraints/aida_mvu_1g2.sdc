# Top-level constraints, functional mode, 1.2 GHz grade

# Clocks, mutually asynchronous
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
create_clock -name clk_pass -period 1000 [get_ports clk_pass]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_pass]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_pass]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]
set pass [at_mean_arrival clk_pass]

# AXI4 slave
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 410 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 410 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Interrupt
set_output_delay {*}$core -max 360 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# AHB-Lite slave
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab -max 1000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# Pass-through, neighbours north and south
set_input_delay {*}$pass -max 500 [get_ports pass_in*]
set_input_delay {*}$pass -min 0 [get_ports pass_in*]
set_output_delay {*}$pass -max 500 [get_ports pass_out*]
set_output_delay {*}$pass -min 0 [get_ports pass_out*]

# Scan chains at 30% of their own clock: 0 to 57 core, 58 to 62 pass-through, 63 AHB
foreach {first last clock budget} {0 57 core 250 58 62 pass 300 63 63 fab 750} {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}[set $clock] -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[set $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[set $clock] -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[set $clock] -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# Raw resets reach only the reset synchronizers' asynchronous pins.
# Bound them to one core cycle and take no removal check, since each synchronizer releases on its own clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n pass_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n pass_rst_n}]

# The AHB slave and the CSR block meet through a four-phase handshake on two-flop synchronizers.
# Bound every crossing, the held address and data included, to one core cycle and take no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
