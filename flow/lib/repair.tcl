# Timing repair stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# SLVT cells are allowed in this stage alone
flow_open 4_cts {clocked slvt}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Give the macros' inputs extra hold, which their models lack at the fast corner
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $macro_clock_pins {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend macro_pins [get_pins [$inst getName]/$pin]
      }
    }
  }
}
if {[llength $macro_pins]} {
  set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_pins
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold the SLVT share to its limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "repair: %d of %d cells are SLVT (%.1f%%, limit %.0f%%)" $slvt $cells $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  error "repair: the SLVT share is over its limit"
}

estimate_parasitics -placement
report_clock_skew > $report_dir/5_repair_skew.rpt
flow_report 5_repair
flow_save 5_repair
