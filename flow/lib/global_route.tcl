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

# Take back hold buffers that an input port's path no longer needs. The earlier stages buffer those paths for hold
# on placement estimates, and repair doesn't trade a hold buffer back for setup. Where a path from an input port
# misses the setup margin, its hold buffers go one at a time, nearest the port first, while the hold at the fast
# corner that the path keeps without the buffer stays above the hold margin and grt_hold_allowance (ps).
proc grt_port_hold_buffers {} {
  global setup_margin hold_margin grt_hold_allowance
  set removed 0
  foreach port [get_ports -filter "direction == input"] {
    set paths [find_timing_paths -from $port -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $setup_margin} {
      continue
    }
    set endpoint [get_property [lindex $paths 0] endpoint]
    set buffers {}
    foreach point [get_property [lindex $paths 0] points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[string match hold* $name] && $name ni $buffers} {
        lappend buffers $name
      }
    }
    foreach name $buffers {
      set early [lindex [find_timing_paths -from $port -to $endpoint -through [get_pins $name/A] -path_delay min] 0]
      if {$early eq ""} {
        break
      }
      set arrivals {}
      foreach point [get_property $early points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] in [list $name/A $name/Y]} {
          dict set arrivals [get_full_name $pin] [get_property $point arrival]
        }
      }
      if {[dict size $arrivals] != 2} {
        break
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      set left [expr {[get_property $early slack] - $delay}]
      if {$left < $hold_margin + $grt_hold_allowance} {
        break
      }
      remove_buffers [get_cells $name]
      incr removed
      puts [format "grt: %s taken out of %s, hold %.1f ps left at the fast corner" $name [get_full_name $port] $left]
      estimate_parasitics -global_routing
    }
  }
  puts "grt: $removed hold buffers taken back from input-port paths"
}

# Repair on the routed estimates, without SLVT
estimate_parasitics -global_routing
flow_refresh_budgets
global_route -start_incremental
flow_repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists grt_hold_allowance]} {
  grt_port_hold_buffers
}
detailed_placement
global_route -end_incremental
check_placement

# Route again from scratch, so that the log ends with one congestion table for the repaired netlist
file delete -force $report_dir/6_grt_congestion.rpt
global_route -congestion_report_file $report_dir/6_grt_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
flow_report 6_grt
flow_save 6_grt
