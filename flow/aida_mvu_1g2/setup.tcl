# Top-level settings, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_mvu/setup.tcl
source $::env(FLOW_BASE)/flow/grade_1g2.tcl
