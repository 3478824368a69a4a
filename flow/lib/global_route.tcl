# Global route stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_open 5_repair clocked
set_routing_layers -signal $signal_layers -clock $clock_layers

check_placement

# Keep room on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_grt_congestion.rpt -allow_congestion -verbose

# Repair on the routed estimates, without SLVT
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Route again from scratch, so that the log ends with one congestion table for the repaired netlist
file delete -force $report_dir/6_grt_congestion.rpt
global_route -congestion_report_file $report_dir/6_grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
flow_report 6_grt
flow_save 6_grt
