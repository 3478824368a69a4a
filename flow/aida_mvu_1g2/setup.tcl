# Top-level settings, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_mvu/setup.tcl
