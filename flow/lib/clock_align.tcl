# Clock alignment stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# Balance the built tree on the saved database, which holds the legal placement that the later stages start from
flow_open 4_cts clocked
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_root/flow/$level/clock.tcl
source $clock_trunk_script
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
estimate_parasitics -placement

# Time the level's registers and the partitions against each other, for each clock port that shares its name with
# the partitions' clock pins
foreach pin $partition_clock_pins {
  trunk_align [[$block findBTerm $pin] getNet]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
flow_report 4_cts
flow_save 4_cts
