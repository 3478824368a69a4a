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
set farthest [flow_stand_cells $macro_halo [list $reset_register $pin_x $pin_y]]
lassign [$reset_register getLocation] x y
puts [format "place: %s at (%.3f, %.3f) um, %.2f um from the front end's reset pin at (%.3f, %.3f) um" \
  [$reset_register getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $farthest \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

# Stand the port buffers beside their pins
flow_stand_port_buffers $macro_halo
