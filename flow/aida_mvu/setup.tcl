# Top-level settings

# Layers: signals up to M7, grid on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7
set pin_hor_layer M4
set pin_ver_layer M5
set pass_pin_layer M7

# The pass-through, and the scan ports that the floorplan puts on the south edge, run on M7 alone over the partitions
set straight_ports {pass_in* pass_out*}
set straight_layer M7

# Outline from the partitions' abstracts, on the site grid
set west_strip 12.0
# Free rows along the north and south edges, where the pass-through's M7 pins take the vias of their pin access
# clear of the partitions' M6 (a multiple of the 0.048 um track pitch)
set edge_margin 1.056
set channel 12.0
set lane_gap 4.008
set mirrored_lanes {1 3}
set core_margin 0.0
set macro_halo 0.54
set macro_clock_pins {}

# Placement
set place_density 0.62

# Scan chains by clock domain: clock port, first and last chain index.
# The reset synchronizers stay out of the chains.
set scan_domains {{clk_core 48 57} {clk_pass 58 62} {clk_fab 63 63}}
set scan_skip_patterns {*_reset_sync.*}
set scan_columns 1
set sync_first_pattern {*_sync.stage1_q*}

# Power grid
set grid_script $flow_root/flow/aida_mvu/grid.tcl
set grid_pin_layer M9

# Repair may size scan flops up, because a long wire from an x1 scan flop costs up to 250 ps here
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Timing of the stages: the libraries' tables on the wires, as sign-off times the level
set timing_aim tables

# Ports that the flow leaves free of case analysis, so that repair buffers their nets too. The func constraints
# give the test mode no input delay, so it brings no path into the clock gates' test enables.
set free_test_ports {scan_en test_mode}

# Repair
set setup_margin 10
set hold_margin 5

# Hold repair on the front end's inputs keeps 10 ps more in hand. Its AXI4 ready input met setup by 18.6 ps and
# missed hold by 0.8 ps at sign-off, where the front end alone has a window of 60 ps on it: the 5% variation on the
# top's 0.57 ns tree, from whose registers the port budgets count, takes the rest.
set partition_hold_pins {u_fe/clk_core}
set partition_hold_margin 10
set macro_hold_margin 0
set slvt_limit_pct 25

# Routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
