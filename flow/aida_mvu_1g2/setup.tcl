# Top-level settings, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_mvu/setup.tcl
source $::env(FLOW_BASE)/flow/grade_1g2.tcl

# Keep the routed stage's input-port margin at 20 ps, with which the grade's top met setup and hold in its layout;
# the grade's flat timing has not been run to show how much more the AXI4 ready input needs
set port_path_margin 20
