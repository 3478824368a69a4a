# Top-level constraints, scan shift mode

# Shift clocks, still mutually asynchronous
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_pass -period 10000 [get_ports clk_pass]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_pass]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_pass]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]
set pass [at_mean_arrival clk_pass]

# Tester timing at 30% of the shift cycle
set core_in [concat [get_ports -filter "direction == input" axi_*] [get_ports {scan_en test_mode}]]
set core_out [concat [get_ports -filter "direction == output" axi_*] [get_ports irq]]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$fab -max 3000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fab -max 3000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab -min 0 [get_ports -filter "direction == output" ahb_*]

set_input_delay {*}$pass -max 3000 [get_ports pass_in*]
set_input_delay {*}$pass -min 0 [get_ports pass_in*]
set_output_delay {*}$pass -max 3000 [get_ports pass_out*]
set_output_delay {*}$pass -min 0 [get_ports pass_out*]

# Scan chains on their own clock: 0 to 57 core, 58 to 62 pass-through, 63 AHB
foreach {first last clock} {0 57 core 58 62 pass 63 63 fab} {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}[set $clock] -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[set $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[set $clock] -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[set $clock] -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# Raw resets reach only the reset synchronizers' asynchronous pins.
# Bound them to one shift cycle and take no removal check, since each synchronizer releases on its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n pass_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n pass_rst_n}]

# The AHB slave and the CSR block meet through a four-phase handshake on two-flop synchronizers.
# Bound every crossing, the held address and data included, to one shift cycle and take no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
