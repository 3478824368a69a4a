# Top-level settings

# Layers: signals up to M7, grid on M8 and M9
set signal_layers M2-M7
# Clock nets that reach no register take M6 and M7, the least resistive layers that the top routes on: the trunk
# along the channel on M6 ran 27 ps later at SS on the lower layers that the router chose for it
set clock_layers M6-M7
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
# Hold repair keeps 10 ps in hand. With 5 ps, the pass-through's first flops read only +3.9 ps of hold at FF at
# sign-off once the clk_pass trunk had its repeaters for the clock transition limit; with 10 ps sign-off read +10.9 ps
# of hold and +10.9 ps of setup
set hold_margin 10
# Slew repair keeps 15% of the limit in hand: the channel's long nets read up to 11% slower at sign-off's SS
# extraction than in the flow (0.356 ns against 0.32 ns in run pin_pieces)
set slew_margin 15
# Hold buffers on a failing input-port path are taken back at global route while the path keeps the hold margin
# and this much more at the fast corner without them. None more: sign-off read the AXI4 ready input 12 ps better
# at FF than the global-route estimate did (28.6 against 16.6 ps in run pin_pieces).
set grt_hold_allowance 0
# The routed stage gives an input-port path a faster port buffer and hold buffers while it is within this much of
# setup (ps). The flow reads the AXI4 ready input on the front end's view, with the budgets counted from a top
# register. Timed flat, where the front end's registers count too, the reference register of run release_1_5 sat at
# 408 ps at SS, and the input read 29.5 ps worse than the flow had it (-4.6 against +24.9 ps).
set port_path_margin 50

# Port budgets count from the register that the stage's wires put nearest the mean clock arrival, as sign-off
# picks it. The register picked on the opened database was 17 ps earlier at SS, which read the AXI4 ready input
# 18.7 ps better than sign-off did. The partitions keep the register of the opened database: on theirs it reads
# them about 15 ps worse than sign-off, and the front end, which closes at its edge, lost 9 ps to the routed pick.
set budget_reference routed

# Hold repair on the front end's inputs could keep more in hand (partition_hold_margin, ps). The 10 ps that it
# kept cost the AXI4 ready input hold buffers that left it short of setup, while every input of the front end read
# at least 25 ps of hold at FF at sign-off in run pin_pieces.
set partition_hold_pins {u_fe/clk_core}
set partition_hold_margin 0
# Scan inputs into the front end keep 50 ps more hold at the top than its timing view asks. Flat timing read them up
# to 63 ps worse than sign-off did in run release_1_0 (scan_in[38], -9.0 against +54.1 ps at FF): the flat netlist
# puts the budgets' reference register 26 ps earlier, and the view reads the wire inside the edge 17 ps short.
set partition_scan_hold_instances {u_fe}
set partition_scan_hold_margin 50
set macro_hold_margin 0
set slvt_limit_pct 25

# Routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
