# Front-end clock tree, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/clock.tcl

# Build the tree in the next buffer up
set cts_buffer BUFx16f_ASAP7_75t_L
