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
