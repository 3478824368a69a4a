# Detailed route stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_open 6_grt clocked
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $report_dir/7_drt.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Mend what extraction shows on the routed wires, hold into the macros above all
flow_macro_hold
flow_hook routed_repair
drt::check_drc -output_file $report_dir/7_drt.drc

flow_read_extracted $build_dir/layout/7_drt.spef
flow_report 7_drt
flow_save 7_drt
