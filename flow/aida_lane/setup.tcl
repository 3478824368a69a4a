# Lane settings

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_hor_layer M4
set pin_ver_layer M5
set grid_pin_layer M6

# Outline
set core_height 140.0
set core_margin 1.08
set target_utilization 0.62
set growth 0.20

# Macro stacks
set rf_master fakeregfile_64x64
set rf_banks 4
set bank_regexp {(?:bank|slot)\D*(\d+)}
set copy_regexp {copy\D*(\d+)}
set macro_halo 1.08
set macro_clock_pins {rclk wclk}

# Density limit around each row slot's write-enable and partial-sum logic
set eco_band_half_height 3.5
set eco_band_density 50

# Placement
set place_density 0.62

# Scan chains by clock domain: clock port, first and last chain index
set scan_domains {{clk_core 0 7}}
set scan_skip_patterns {}
set sync_first_pattern {*stage1_q*}

# Power grid
set grid_script $flow_root/flow/aida_lane/grid.tcl

# Timing of the stages: the lane was closed under the router's crosstalk-aware timing, which reads it about 85 ps
# worse than sign-off does, and stays so
set timing_aim crosstalk

# Ports that the flow leaves free of case analysis
set free_test_ports {scan_en test_mode}

# Repair
set setup_margin 10
set hold_margin 5
set macro_hold_margin 20
set slvt_limit_pct 25

# Routing
set route_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
