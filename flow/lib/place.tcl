# Placement stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl

flow_open 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains along the placement
scan_stitch
global_connect

# Mend slew, load and fanout, the scan enable included
estimate_parasitics -placement
repair_design
detailed_placement

# Report how full the row-mask bands are
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0} {
    continue
  }
  set box [$blockage getBBox]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set share [expr {100.0 * $used / ([$box dx] * double([$box dy]))}]
  puts [format "place: band at y %.1f um is %.0f%% full (limit %.0f%%)" \
    [expr {[$box yMin] / double($dbu)}] $share [$blockage getMaxDensity]]
}

estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
