# Lane settings

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_hor_layer M4
set pin_ver_layer M5
set grid_pin_layer M6

# Outline. The core width is fixed: the front end keeps its outline, and it spans the four lanes and their three
# gaps, so a lane's die is (342.936 - 3 x 4.008) / 4 = 82.728 um wide. The height follows from the netlist's area.
# Congestion in the routed lane is vertical, where the operand buses come down from the north pins into the
# datapath between the register-file columns, so the vertical tracks are kept and the control band above the
# stacks gives up the height.
set core_width 80.568
set core_margin 1.08
set target_utilization 0.62
# Growth from the scan netlist to the routed lane, measured on run release_1_1: 4,243 um2 of cells with scan
# became 4,697.7 um2 of cells and taps
set growth 0.107
# The register-file stacks reach 113.4 um; the control band above them holds the operation decode, the row
# registers and the port flops
set min_control_band 15.0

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

# Supply pins cut at the core's M5 strap pitch, at points that no M7 strap of the top lands on, for the front end and
# for every lane in either orientation (VDD between 0.22 and 0.77 um, VSS between 1.29 and 1.86 um, modulo 4.32 um,
# from the top's strap pitch of 10.8 um and the partitions' places). Each top strap then lands inside one piece, with
# the via it had; make check-supply-pins reads it from the top's layout.
set supply_pin_cuts {VDD 0.49 4.32 VSS 1.57 4.32}

# Timing of the stages, by the libraries' tables as sign-off times the lane, the front end and the top. The
# router's crosstalk-aware timing read the routed lane 88 ps worse than that at SS on psum_data.
set timing_aim tables

# Ports that the flow leaves free of case analysis
set free_test_ports {scan_en test_mode}

# Repair
set setup_margin 10
set hold_margin 5
set macro_hold_margin 20
set slvt_limit_pct 25

# Routing
set route_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
