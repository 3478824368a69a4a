# Placement stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl

flow_open 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stand the level's own fixed cells first
set level_place $flow_root/flow/$level/place.tcl
if {[file exists $level_place]} {
  source $level_place
}

# Spread the cells
global_placement -timing_driven -routability_driven -density $place_density

# The row-mask bands steer the global placer only, since legalization treats a partial blockage as a full one
set block [ord::get_db_block]
set bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the chains along the placement
scan_stitch
global_connect

# Keep the cells that the level stood in place as they are
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

# Mend slew, load and fanout, the scan enable included
estimate_parasitics -placement
flow_repair_design
detailed_placement

# Report how full the row-mask bands are
set dbu [$block getDefUnits]
set band_file [open $report_dir/3_place_bands.rpt w]
foreach band $bands {
  lassign $band x0 y0 x1 y1 limit
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
    set dy [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set line [format "band %.2f %.2f %.2f %.2f um: %.0f%% full, limit %.0f%%" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}] $limit]
  puts "place: $line"
  puts $band_file $line
}
close $band_file

estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
