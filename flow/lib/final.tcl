# Final stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_open 7_drt clocked
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows after routing with fillers alone, since decaps there can break spacing to wires.
# Each threshold flavour needs its own fillers to continue its implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Write the hand-off views
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Time the extracted layout. A layout with open or shorted nets is refused by extraction: it is then timed on
# global-route estimates, its SPEF is left out, and its summary says so.
set parasitics extracted
if {[catch {flow_read_extracted $final_dir/$level.spef} refusal]} {
  if {![string match *RCX-0577* $refusal]} {
    error $refusal
  }
  puts "final: extraction refused the layout, timing from global-route estimates: $refusal"
  file delete -force $final_dir/$level.spef
  estimate_parasitics -global_routing
  set parasitics estimated
}
flow_refresh_budgets
report_clock_skew > $report_dir/8_final_skew.rpt

# Count the router's remaining violations
set violations 0
if {[file exists $report_dir/7_drt.drc]} {
  set file [open $report_dir/7_drt.drc]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $file
} else {
  set violations unknown
}
flow_report 8_final
flow_metrics 8_final [list router_violations $violations parasitics $parasitics]
flow_save 8_final
