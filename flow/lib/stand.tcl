# Cells stood beside their points

# Stand cells in the free row space nearest a point each, fixed for the placer: a list of cells and points in
# database units. Rows come in pieces between the macros, so a piece is judged by its distance from the point in x
# and y.
proc flow_stand_cells {halo cells} {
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

# Stand each port's buffer beside its pin, so that the buffer drives the pin over a short wire and repair can size
# the logic behind it. A two-pin net gives the placer no reason to keep the buffer at the pin: it drew some of them far
# in (156 um for the front end's AXI4 read data in the 1.2 GHz grade, 194 um for a load row bit of lane 3), where each
# weak buffer then drove that wire.
proc flow_stand_port_buffers {halo} {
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
  set worst [flow_stand_cells $halo $cells]
  puts [format "place: %d port buffers beside their pins, the farthest %.2f um away" [expr {[llength $cells] / 3}] $worst]
}
