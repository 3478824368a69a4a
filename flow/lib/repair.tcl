# Timing repair stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# SLVT cells are allowed in this stage alone
flow_open 4_cts {clocked slvt}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
flow_refresh_budgets

flow_macro_hold
set block [ord::get_db_block]

# Repair setup in RVT and LVT first, then let SLVT take what is left
set_dont_use *_ASAP7_75t_SL
flow_repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold the SLVT share to its limit, giving the cells with most slack back their LVT twins
proc repair_slvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [string match *_ASAP7_75t_SL [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set core_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr core_cells
  }
}
set slvt [repair_slvt_cells]
set allowed [expr {int($core_cells * $slvt_limit_pct / 100.0)}]
puts "repair: [llength $slvt] of $core_cells cells are SLVT, $allowed allowed"
if {[llength $slvt] > $allowed} {
  set ranked {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $cell]
  }
  set excess [expr {[llength $slvt] - $allowed}]
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 1]
    set twin [regsub {_SL$} [get_property $cell ref_name] _L]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  }
  puts "repair: $excess SLVT cells with the most slack went back to LVT"
  set_dont_use *_ASAP7_75t_SL
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
set slvt [llength [repair_slvt_cells]]
set share [expr {100.0 * $slvt / $core_cells}]
puts [format "repair: %d of %d cells are SLVT (%.1f%%, limit %.0f%%)" $slvt $core_cells $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  error "repair: the SLVT share is over its limit"
}

estimate_parasitics -placement
report_clock_skew > $report_dir/5_repair_skew.rpt
flow_report 5_repair
flow_save 5_repair
