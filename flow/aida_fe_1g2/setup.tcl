# Front-end settings, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/setup.tcl
