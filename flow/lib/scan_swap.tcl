# Scan swap stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl

flow_open 1_floorplan
scan_swap
global_connect

flow_metrics 2_scan
flow_save 2_scan
