# Lane floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Size the core from the netlist at the fixed lane width
set core_area [flow_core_area $target_utilization $growth]
set core_height [flow_snap [expr {$core_area / $core_width}] $row_height]
puts [format "outline: the netlist asks for a core %.3f um tall at the fixed width of %.3f um" $core_height $core_width]

# The north edge must take every port at two tracks a pin
set port_count [llength [$block getBTerms]]
set pin_width [expr {1.25 * $port_count * 2 * 0.048 + 4.0}]
if {$pin_width > $core_width} {
  error [format "floorplan: the north edge needs %.3f um for %d ports, the core is %.3f um wide" $pin_width $port_count $core_width]
}
# The die must be an odd number of half M5 pitches wide (0.054 um sites, 8 of them to 0.432 um), so that the pins of
# the mirrored lanes, at die width less their own x, stay on the M5 tracks of the front end and the top
set sites [expr {round($core_width / $site_width)}]
set margin_sites [expr {round(2 * $core_margin / $site_width)}]
if {($sites + $margin_sites) % 8 != 4} {
  error "floorplan: a die of [expr {$sites + $margin_sites}] sites is not an odd number of half M5 pitches wide"
}
set core_height [flow_snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the register-file macros by bank and copy
set rf_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $rf_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp -nocase $bank_regexp $name -> bank] || ![regexp -nocase $copy_regexp $name -> copy]} {
    error "floorplan: no bank and copy in the name $name"
  }
  dict set rf_macros $bank $copy $name
}
if {[dict size $rf_macros] != $rf_banks} {
  error "floorplan: found banks [dict keys $rf_macros], expected $rf_banks"
}

# Stack the banks from the south edge, copy 0 west and copy 1 east, pins to the centre
set master [[ord::get_db] findMaster $rf_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]

# Keep every macro on the M4 track grid, where its pins are. The stack steps by 28.08 um, because the
# macros' full-height M4 obstructions need 0.04 um end to end and 28 um is no whole number of tracks.
set pin_pitch 0.048
set stack_bottom [flow_snap $core_margin $pin_pitch]
set stack_pitch [flow_snap [expr {$macro_height + 0.04}] $pin_pitch]
foreach bank [lsort -integer [dict keys $rf_macros]] {
  set y [expr {$stack_bottom + ($rf_banks - 1 - $bank) * $stack_pitch}]
  dict set bank_y $bank $y
  place_macro -macro_name [dict get $rf_macros $bank 0] -location [list $core_left $y] -orientation MY -exact
  place_macro -macro_name [dict get $rf_macros $bank 1] -location [list [expr {$core_right - $macro_width}] $y] -orientation R0 -exact
}
set stack_top [expr {$stack_bottom + ($rf_banks - 1) * $stack_pitch + $macro_height}]
set control_band [expr {$core_margin + $core_height - $stack_top}]
puts [format "outline: register-file stacks up to %.3f um, control band %.3f um" $stack_top $control_band]
if {$control_band < $min_control_band} {
  error [format "floorplan: the control band above the stacks is %.3f um, under %.1f um" $control_band $min_control_band]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep room near each bank's write enables for the row-mask change
set pin_y [expr {[[[$master findMTerm wen_in] getBBox] yMin] / double($dbu)}]
set band_left [expr {$core_left + $macro_width + $macro_halo}]
set band_right [expr {$core_right - $macro_width - $macro_halo}]
dict for {bank y} $bank_y {
  set low [expr {$y + $pin_y - $eco_band_half_height}]
  set high [expr {min($y + $pin_y + $eco_band_half_height, $core_margin + $core_height)}]
  create_blockage -region [list $band_left $low $band_right $high] -max_density $eco_band_density
}

# Place every port on the north edge, grouped by interface from west to east
set port_groups {
  op {op_*}
  ld {ld_*}
  st {st_*}
  ctl {clk_core rst_n scan_en test_mode scan_in* scan_out*}
  acc {acc_*}
  psum {psum_*}
}
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set total 0
dict for {group patterns} $port_groups {
  set members {}
  foreach name $port_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  dict set group_ports $group [lsort -dictionary $members]
  incr total [llength $members]
}
if {$total != [llength $port_names]} {
  error "floorplan: $total of [llength $port_names] ports are in a group"
}
set edge_start 2.0
set edge_span [expr {$die_width - 4.0}]
set x $edge_start
dict for {group members} $group_ports {
  if {![llength $members]} {
    continue
  }
  set span [expr {$edge_span * [llength $members] / double($total)}]
  set_io_pin_constraint -pin_names $members -region top:[format %.3f $x]-[format %.3f [expr {$x + $span}]]
  set_io_pin_constraint -pin_names $members -group -order
  set x [expr {$x + $span}]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0
