# Settings of every level, 1.2 GHz grade

# Keep the repair to port delays as the constraints give them, since the budgets are absolute figures that the
# layout tool would otherwise lengthen with the period of a missed clock (read by the grade's timing hook)
set port_growth 0

# Give the scan enable's setup the shift cycle in the flow alone. Functional mode holds it low by case analysis and
# shift mode times it at 10 ns, so no sign-off check times it against clk_core; the flow frees it only for hold repair
# of the shift paths, and setup repair then built a repeater tree on it at the functional period (3,221 more cells in
# release 1.3's front end). Twelve clk_core cycles are 10 ns; the hold check stays on the launching edge.
set shift_cycles 12
set shift_enable_ports {scan_en}
if {![llength [info procs flow_read_sdc_shared]]} {
  rename flow_read_sdc flow_read_sdc_shared
}
proc flow_read_sdc {clocked} {
  flow_read_sdc_shared $clocked
  set ports [get_ports $::shift_enable_ports]
  set_multicycle_path -setup $::shift_cycles -from $ports
  set_multicycle_path -hold [expr {$::shift_cycles - 1}] -from $ports
}

# Move every signal pin of the level to its place in release 1.3, as the file of pins lists it, so that the grade
# drops into the same slot. The 1.1 GHz grade's pin placer works from the netlist, and placed 562 of the front
# end's and 496 of the top's pins elsewhere for the grade's netlists.
proc grade_keep_pins {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set listed [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name in $path is no port of the level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict set listed $name 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "pins: port [$bterm getName] is not in $path"
    }
  }
  puts "pins: [dict size $listed] pins at their places in $path"
}

# Stand cells in the free row space nearest a point each, fixed for the placer: a list of cells and points in
# database units. Rows come in pieces between the macros, so a piece is judged by its distance from the point in x
# and y.
proc grade_stand_cells {halo cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round($halo * $dbu)}]

  # Rows and what already stands in them
  set rows {}
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    dict set taken [$box yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    foreach row $rows {
      lassign $row low high
      if {[$box yMin] - $grow < $high && [$box yMax] + $grow > $low} {
        dict lappend taken $low [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
      }
    }
  }

  set worst 0
  foreach {inst point_x point_y} $cells {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    foreach row [lsort -integer -index 0 -command [list apply {{point_y a b} {
      expr {abs([lindex $a 0] - $point_y) < abs([lindex $b 0] - $point_y) ? -1 : 1}}} $point_y] $rows] {
      lassign $row low high left right orient site
      set dy [expr {abs($low - $point_y)}]
      if {$dy >= $best_cost} {
        break
      }
      set want [expr {min(max($point_x - $width / 2, $left), $right - $width)}]
      set want [expr {$left + ($want - $left) / $site * $site}]
      set candidates [list $want]
      foreach span [dict get $taken $low] {
        lassign $span span_low span_high
        lappend candidates [expr {$left + ($span_high - $left + $site - 1) / $site * $site}]
        lappend candidates [expr {$left + ($span_low - $width - $left) / $site * $site}]
      }
      foreach x $candidates {
        if {$x < $left || $x + $width > $right} {
          continue
        }
        set free 1
        foreach span [dict get $taken $low] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        set cost [expr {$dy + abs($x + $width / 2 - $point_x)}]
        if {$free && $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $low $orient]
        }
      }
    }
    if {$best eq ""} {
      error "place: no row space for [$inst getName]"
    }
    lassign $best x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $best_cost)}]
  }
  return [expr {$worst / double($dbu)}]
}

# Stand each port's buffer beside its pin, so that the buffer drives the pin or takes it over a short wire and the
# logic behind it can be sized. With release 1.3's pins and the grade's netlist, the placer drew the front end's AXI4
# read data buffers up to 156 um in from their pins, and each weak buffer then drove that wire (291 ps of transition
# at the pin, 33 fF on the top's side).
proc grade_stand_port_buffers {halo} {
  set block [ord::get_db_block]
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match port_buffer_* [$inst getName]] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        lassign [$bterm getFirstPinLocation] ok pin_x pin_y
        lappend cells $inst $pin_x $pin_y
      }
    }
  }
  set worst [grade_stand_cells $halo $cells]
  puts [format "place: %d port buffers beside their pins, the farthest %.2f um away" [expr {[llength $cells] / 3}] $worst]
}
