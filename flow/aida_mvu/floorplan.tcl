# Top-level floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Size the die from the partitions' abstracts
set lane_master [$db findMaster aida_lane]
set fe_master [$db findMaster aida_fe]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set fe_width [expr {[$fe_master getWidth] / double($dbu)}]
set fe_height [expr {[$fe_master getHeight] / double($dbu)}]
# Keep every partition origin on the M4 and M5 track grids (0.048 um), where the partitions' pins are
set fe_y [snap_down [expr {$edge_margin + $lane_height + $channel}] 0.048]
set die_width [flow_snap [expr {$west_strip + $fe_width}] $site_width]
set die_height [flow_snap [expr {$fe_y + $fe_height + $edge_margin}] $row_height]
puts [format "outline: lanes %.3f x %.3f um, front end %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $lane_width $lane_height $fe_width $fe_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the front end across the north and the lanes in a row below, lanes 1 and 3 mirrored
set lanes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "aida_fe"} {
    place_macro -macro_name $name -location [list $west_strip $fe_y] -orientation R0 -exact
  } elseif {$master eq "aida_lane"} {
    if {![regexp {u_lane(\d+)} $name -> lane]} {
      error "floorplan: no lane number in $name"
    }
    set x [expr {$west_strip + $lane * ($lane_width + $lane_gap)}]
    set orient [expr {$lane in $mirrored_lanes ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $edge_margin] -orientation $orient -exact
    incr lanes
  }
}
if {$lanes != 4} {
  error "floorplan: found $lanes lanes"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Run each pass-through bit straight down on M7: in on the north edge, out on the south edge at the same x.
# Tracks under the M7 straps of the grid are left out.
source $flow_root/flow/aida_mvu/tracks.tcl
set tracks [top_m7_tracks]
set bits 576
if {[llength $tracks] < $bits} {
  error "floorplan: [llength $tracks] M7 tracks for $bits pass-through bits"
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [lindex $tracks [expr {$bit * [llength $tracks] / $bits}]]
  # The location is the pin's centre: keep the whole pin inside the die
  place_pin -pin_name pass_in\[$bit\] -layer $pass_pin_layer -location [list $x [expr {$die_height - 0.064}]] -pin_size {0.032 0.128}
  place_pin -pin_name pass_out\[$bit\] -layer $pass_pin_layer -location [list $x 0.064] -pin_size {0.032 0.128}
}

# The pass-through clock and reset come with the bus from the north, at the west end
set_io_pin_constraint -pin_names [get_ports {clk_pass pass_rst_n}] -region top:[format %.2f [expr {$west_strip - 10.0}]]-[format %.2f $west_strip]

# Put clk_core on the west edge at the middle of the channel, on an M4 track, so that its trunk runs straight east
# along the channel to every partition's clock pin
set channel_middle [expr {$fe_y - $channel / 2.0}]
set clock_y [expr {round(($channel_middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer $pin_hor_layer -location [list 0.042 $clock_y] -pin_size {0.084 0.024}
puts [format "floorplan: clk_core at y %.3f um on the west edge" $clock_y]

# AXI4 enters at the front end's height, the AHB-Lite slave, interrupt, the other clock, resets and scan below it
set_io_pin_constraint -pin_names [get_ports axi_*] -region left:[format %.2f $fe_y]-[format %.2f [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {ahb_* irq clk_fab core_rst_n fab_rst_n scan_* test_mode}] \
  -region left:2.00-[format %.2f [expr {$fe_y - 1.0}]]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0
