# Layout tool hooks

# Keep the layers' tracks in step with the rows
proc hook_floorplan {} {
  align_tracks
}

# Timing of the stages. A level's timing_aim picks how the router times it:
#   tables     the libraries' tables on the wires alone, as sign-off times them: the aim's layout parts stay on, its
#              crosstalk and fitted terms go
#   crosstalk  the router's sign-off aim, which adds switching neighbours and a margin on late data
#              (it read the front end 200 ps and the top 550 ps worse than sign-off), without its crosstalk buffering
proc hook_timing {} {
  set aim crosstalk
  if {[info exists ::timing_aim]} {
    set aim $::timing_aim
  }
  switch -- $aim {
    tables {
      set_signoff_aim
      set_signoff_parts -noise_cures 0 -crosstalk_terms 0 -fitted_terms 0
    }
    crosstalk {
      set_signoff_aim
      set_signoff_parts -noise_cures 0
    }
    default {
      error "hook_timing: unknown timing_aim $aim"
    }
  }
}

# A partition's timing views are written from the tables alone, as the partition's own sign-off times it,
# since the aim is kept in the database and would put its margins into every arc
proc hook_views {} {
  set_signoff_aim -off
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
