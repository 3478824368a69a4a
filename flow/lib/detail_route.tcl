# Detailed route stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_open 6_grt clocked
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $report_dir/7_drt.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The router stops once its repair rounds no longer reduce the violations. Take the wires of the signal nets that
# still have one off, and route those nets again around what now stands, up to three times.
proc drt_violating_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set handle [open $file]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  close $handle
  return $nets
}
for {set round 1} {$round <= 3} {incr round} {
  set nets [drt_violating_nets $report_dir/7_drt.drc]
  if {![llength $nets]} {
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "drt: round $round routes [llength $nets] nets of the remaining violations again"
  detailed_route -output_drc $report_dir/7_drt.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Mend what extraction shows on the routed wires, hold into the macros above all.
# Extraction refuses a layout with open or shorted nets. The stage then keeps the routed database with its
# violations counted, times it on global-route estimates and says so, so that the later stages and sign-off
# still run and show the faults.
if {![catch {flow_read_extracted $build_dir/layout/7_drt.spef}]} {
  flow_refresh_budgets
}
flow_macro_hold
set extraction_refused [catch {flow_hook routed_repair} refusal]
if {$extraction_refused} {
  if {![string match *RCX-0577* $refusal]} {
    error $refusal
  }
  puts "drt: extraction refused the routed layout, so routed repair is skipped: $refusal"
}

# An input port's path into its first register carries the hold buffers that the port's zero minimum delay asks
# for, and repair can't trade them back for setup. Where such a path still misses setup at the slow corner (by the
# level's port_path_margin, ps, where it sets one), give its port buffer and hold buffers a faster threshold
# flavour of the same footprint, one at a time from the register back, while hold at the fast corner keeps its
# margin. The wires stay as they are.
proc drt_port_path_flavours {} {
  global platform hold_margin
  set margin 0
  if {[info exists ::port_path_margin]} {
    set margin $::port_path_margin
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set swapped 0
  foreach port [get_ports -filter "direction == input"] {
    set ends [find_timing_paths -from $port -path_delay max]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    if {[get_property $end slack] >= $margin} {
      continue
    }
    set endpoint [get_property $end endpoint]
    set buffers {}
    foreach point [get_property $end points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {([string match hold* $name] || [string match *port_buffer_* $name]) && $name ni $buffers} {
        lappend buffers $name
      }
    }
    foreach name [lreverse $buffers] {
      foreach {from to} {_R _L _L _SL} {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {![string match *$from $master]} {
          continue
        }
        # The port buffers are don't-touch against removal; a cell of the same footprint keeps them
        set inst [[ord::get_db_block] findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $cell [lindex [get_lib_cells */[regsub "${from}\$" $master $to]] 0]
        if {[get_property $endpoint slack_min] < $hold_margin} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          $inst setDoNotTouch $kept
          break
        }
        $inst setDoNotTouch $kept
        incr swapped
        puts [format "drt: %s from %s to %s on %s, setup %.1f ps, hold %.1f ps" $name $master [get_property $cell ref_name] \
          [get_full_name $port] [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
      }
      if {[get_property $endpoint slack_max] >= $margin} {
        break
      }
    }
  }
  puts "drt: $swapped buffers on input-port paths given a faster flavour"
}
if {!$extraction_refused} {
  drt_port_path_flavours
}
drt::check_drc -output_file $report_dir/7_drt.drc

if {!$extraction_refused} {
  set extraction_refused [catch {flow_read_extracted $build_dir/layout/7_drt.spef} refusal]
  if {$extraction_refused && ![string match *RCX-0577* $refusal]} {
    error $refusal
  }
}
if {$extraction_refused} {
  puts "drt: extraction refused the routed layout, timing from global-route estimates: $refusal"
  file delete -force $build_dir/layout/7_drt.spef
  estimate_parasitics -global_routing
}
flow_report 7_drt
if {$extraction_refused} {
  set file [open $report_dir/7_drt.metrics a]
  puts $file "parasitics estimated"
  close $file
}
flow_save 7_drt
