# Top-level placement, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_mvu/place.tcl

# Stand the core reset's last register in the west strip beside the front end's reset pin. The front end gates its
# AXI4 ready and valid outputs with this reset, and the grade leaves that path 150 ps at the top, from the register's
# clock to the pin.
set reset_register {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.hold2_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reset_register $inst
  }
}
set reset_pin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aida_fe"} {
    set reset_pin [$inst findITerm rst_n]
  }
}
if {$reset_register eq "" || $reset_pin eq ""} {
  error "place: the core reset register or the front end's reset pin is missing"
}
lassign [$reset_pin getAvgXY] ok pin_x pin_y
set width [[$reset_register getMaster] getWidth]
set best {}
set best_cost inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {min($pin_x - 2 * $site, [$box xMax]) - $width}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
  if {$left < [$box xMin] || $left + $width > [$box xMax] || [$box xMax] < $pin_x - 20 * $site} {
    continue
  }
  set cost [expr {abs([$box yMin] - $pin_y)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best [list $left [$box yMin] [$row getOrient]]
  }
}
if {$best eq ""} {
  error "place: no row beside the front end's reset pin"
}
lassign $best left y orient
$reset_register setOrient $orient
$reset_register setLocation $left $y
$reset_register setPlacementStatus FIRM
puts [format "place: %s at (%.3f, %.3f) um, beside the front end's reset pin at (%.3f, %.3f) um" \
  [$reset_register getName] [expr {$left / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

# Stand the port buffers beside their pins
grade_stand_port_buffers $macro_halo
