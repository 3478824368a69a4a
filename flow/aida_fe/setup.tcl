# Front-end settings

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_hor_layer M4
set pin_ver_layer M5
set grid_pin_layer M6

# Outline, spanning the four lanes below
set core_margin 1.08
set target_utilization 0.62
set growth 0.14
# Core height of the outline stated at the RTL freeze (die 342.936 x 107.730 um)
set outline_core_height 105.57
set lane_count 4
set lane_gap 4.008
set mirrored_lanes {1 3}

# SRAM pairs along the north edge
set ram_master fakeram_256x64
set imem_regexp {u_imem\.i(\d+)\.}
set spad_regexp {u_spad\.b(\d+)\.}
set ram_west_logic 20.0
set ram_east_logic 16.0
set imem_pair_gap 20.0
set spad_pair_gap 24.0
set macro_halo 1.08
set pin_edge_density 40
set macro_clock_pins {clk}

# Placement
set place_density 0.62

# Scan chains by clock domain: clock port, first and last chain index
set scan_domains {{clk_core 0 15}}
set scan_skip_patterns {}
set sync_first_pattern {*stage1_q*}

# Power grid
set grid_script $flow_root/flow/aida_fe/grid.tcl

# Supply pins cut at the core's M5 strap pitch, at points that no M7 strap of the top lands on, for the front end and
# for every lane in either orientation (VDD between 0.22 and 0.77 um, VSS between 1.29 and 1.86 um, modulo 4.32 um,
# from the top's strap pitch of 10.8 um and the partitions' places). Each top strap then lands inside one piece, with
# the via it had; make check-supply-pins reads it from the top's layout.
set supply_pin_cuts {VDD 0.49 4.32 VSS 1.57 4.32}

# Repair may size scan flops up, because a long wire from an x1 scan flop costs up to 250 ps here
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Timing of the stages: the libraries' tables on the wires, as sign-off times the level
set timing_aim tables

# Ports that the flow leaves free of case analysis. The test mode stays held: it only forces the clock gates on, and
# freed it put a func budget on a static path into the clock gates' test enables that repair could not mend.
set free_test_ports {scan_en}

# Repair
set setup_margin 10
set hold_margin 5
set macro_hold_margin 20
set slvt_limit_pct 25

# Routing
set route_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
