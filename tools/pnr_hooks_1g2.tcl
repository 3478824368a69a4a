# Layout tool hooks, 1.2 GHz grade

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Time the stages as the 1.1 GHz grade does, and keep the late port delays as the constraints give them where the
# settings' port_growth is 0, since the timer otherwise lengthens them with the period of a missed clock
if {![llength [info procs hook_timing_shared]]} {
  rename hook_timing hook_timing_shared
}
proc hook_timing {} {
  hook_timing_shared
  if {[info exists ::port_growth] && !$::port_growth} {
    set_signoff_parts -port_growth 0
  }
}
