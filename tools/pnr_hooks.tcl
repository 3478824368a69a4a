# Layout tool hooks

# Keep the layers' tracks in step with the rows
proc hook_floorplan {} {
  align_tracks
}

# Aim timing and repair at sign-off, without crosstalk buffering
proc hook_timing {} {
  set_signoff_aim
  set_signoff_parts -noise_cures 0
}

# Hold the straight nets to their layer in routing and repair
proc hook_straight_nets {} {
  set_net_routing -layers $::straight_layer $::straight_nets
}

# Repair setup and hold on the routed layout, routing and extracting again after each round
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
    -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
}
