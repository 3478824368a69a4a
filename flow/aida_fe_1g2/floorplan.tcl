# Front-end floorplan, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/floorplan.tcl

# Keep release 1.3's pins
grade_keep_pins $::env(FLOW_BASE)/flow/aida_fe_1g2/pins.txt
