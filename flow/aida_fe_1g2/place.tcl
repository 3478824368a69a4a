# Front-end placement regions, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/place.tcl

# Stand the port buffers beside their pins
grade_stand_port_buffers $macro_halo
