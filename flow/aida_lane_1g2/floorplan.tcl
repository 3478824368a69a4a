# Lane floorplan, 1.2 GHz grade

# Keep the outline of release 1.3 (die 82.728 x 133.920 um, core 131.76 um tall), whatever area the grade's netlist
# asks for, because the front end's lane pins and the top's floorplan are those of release 1.3
proc flow_core_area {utilization growth} {
  return [expr {$::core_width * 131.76}]
}

source $::env(FLOW_BASE)/flow/aida_lane/floorplan.tcl
