# Front-end floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Read the lane's outline and north-edge pins from its floorplan
set lane_file [file dirname $build_dir]/aida_lane/layout/1_floorplan.ports
set file [open $lane_file]
set lane_pins [dict create]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    die {
      set lane_width [lindex $line 1]
    }
    pin {
      dict set lane_pins [lindex $line 1] [lindex $line 2]
    }
  }
}
close $file
puts "floorplan: lane $lane_width um wide with [dict size $lane_pins] pins, from $lane_file"

# Span the lanes and size the height from the netlist
set die_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_gap}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_area [flow_core_area $target_utilization $growth]
set core_height [flow_snap [expr {$core_area / $core_width}] $row_height]
# The outline stays the one stated at the RTL freeze, whatever height the netlist's area asks for
if {[info exists outline_core_height]} {
  puts [format "outline: the netlist asks for a core %.3f um high, the frozen outline's is %.3f um" $core_height $outline_core_height]
  set core_height $outline_core_height
}
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs: instruction SRAM in the west, scratchpad banks in the east
set imem {}
set spad {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp $imem_regexp $name -> index]} {
    lappend imem [list $index $name]
  } elseif {[regexp $spad_regexp $name -> index]} {
    lappend spad [list $index $name]
  } else {
    error "floorplan: $name is neither instruction SRAM nor scratchpad"
  }
}
set imem [lmap entry [lsort -integer -index 0 $imem] {lindex $entry 1}]
set spad [lmap entry [lsort -integer -index 0 $spad] {lindex $entry 1}]
if {[llength $imem] != 4 || [llength $spad] != 8} {
  error "floorplan: found [llength $imem] instruction SRAMs and [llength $spad] scratchpad banks"
}

# Stand them in back-to-back pairs against the north edge, pins facing the logic on both sides.
# The instruction SRAM pairs go west to east from the west edge, the scratchpad pairs east to west from the east edge.
set master [[ord::get_db] findMaster $ram_master]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set pair_width [expr {2 * $ram_width}]
# Keep the macros on the M4 track grid, where their pins are
set y [snap_down [expr {$core_top - $ram_height}] 0.048]
foreach {first second} $imem index {0 1} {
  set x [snap_down [expr {$core_left + $ram_west_logic + $index * ($pair_width + $imem_pair_gap)}] $site_width]
  place_macro -macro_name $first -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name $second -location [list [expr {$x + $ram_width}] $y] -orientation MY -exact
}
foreach {first second} $spad index {3 2 1 0} {
  set x [snap_down [expr {$core_right - $ram_east_logic - $pair_width - $index * ($pair_width + $spad_pair_gap)}] $site_width]
  place_macro -macro_name $first -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name $second -location [list [expr {$x + $ram_width}] $y] -orientation MY -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Limit the cell density beside the SRAM pin edges, which every bank wire has to turn into
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set left $core_left
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$low - $left > 1.0} {
    create_blockage -region [list $left $y $low $core_top] -max_density $pin_edge_density
  }
  set left $high
}
if {$core_right - $left > 1.0} {
  create_blockage -region [list $left $y $core_right $core_top] -max_density $pin_edge_density
}

# Put each lane's op_, ld_ and st_ bits right above that lane's own pin, lanes 1 and 3 mirrored
set lane_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^((?:op|ld|st)_[a-z0-9]+)\[(\d+)\]$} $name -> base bit]} {
    if {[regexp {^(?:op|ld|st)_} $name]} {
      set base $name
      set bit 0
    } else {
      continue
    }
  }
  lappend lane_ports [list $name $base $bit]
}
set widths [dict create]
foreach entry $lane_ports {
  lassign $entry name base bit
  if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
    dict set widths $base [expr {$bit + 1}]
  }
}
set lane_low inf
set lane_high -inf
set track_pitch 0.048
set track_offset 0.012
set off_track 0
foreach entry $lane_ports {
  lassign $entry name base bit
  set lane_bits [expr {[dict get $widths $base] / $lane_count}]
  set lane [expr {$bit / $lane_bits}]
  set lane_bit [expr {$bit % $lane_bits}]
  set lane_name [expr {$lane_bits > 1 || [dict exists $lane_pins $base\[0\]] ? "$base\[$lane_bit\]" : $base}]
  if {![dict exists $lane_pins $lane_name]} {
    error "floorplan: the lane has no pin $lane_name for $name"
  }
  set lane_x [dict get $lane_pins $lane_name]
  set lane_low [expr {min($lane_low, $lane_x)}]
  set lane_high [expr {max($lane_high, $lane_x)}]
  if {$lane in $mirrored_lanes} {
    set lane_x [expr {$lane_width - $lane_x}]
  }
  set x [expr {$lane * ($lane_width + $lane_gap) + $lane_x}]
  set track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  if {abs($track - $x) > 0.0005} {
    incr off_track
    set x $track
  }
  # The location is the pin's centre: keep the whole pin inside the die, or the abstract's obstruction grows past
  # the edge and blocks the top's wires to the neighbouring pins
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $x 0.042] -pin_size {0.024 0.084}
}

if {$off_track} {
  puts "floorplan: warning: $off_track lane pins moved onto the M5 tracks, so the lane width or gap is off the track grid"
}

# Control and status face the CSR block in the top's west strip, below AXI4, so that they stay out of the channel.
# The accumulator commands go over lane 1, beside its port groups.
set_io_pin_constraint -pin_names [get_ports {ctl_* sts_*}] -region left:1.00-30.00
set accc_low [expr {$lane_width + $lane_gap + 2.0}]
set accc_high [expr {$lane_width + $lane_gap + $lane_width - $lane_high - 2.0}]
set_io_pin_constraint -pin_names [get_ports accc_*] -region bottom:[format %.2f $accc_low]-[format %.2f $accc_high]

# Put the clock pin on the south edge above the gap between lanes 1 and 2, the middle of the channel, where the
# top's clock trunk passes and the tree spans half the width it would from the west edge
set clock_x [expr {($lane_count / 2) * ($lane_width + $lane_gap) - $lane_gap / 2.0}]
set clock_x [expr {round(($clock_x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
place_pin -pin_name clk_core -layer $pin_ver_layer -location [list $clock_x 0.042] -pin_size {0.024 0.084}
puts [format "floorplan: clk_core at x %.3f um on the south edge" $clock_x]

# AXI4, reset and scan come from the west strip
set_io_pin_constraint -pin_names [get_ports {axi_* rst_n scan_* test_mode}] -region left:30.00-*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0
