# Front-end settings, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/setup.tcl
source $::env(FLOW_BASE)/flow/grade_1g2.tcl
