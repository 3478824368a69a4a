# Front-end placement regions, 1.2 GHz grade

source $::env(FLOW_BASE)/flow/aida_fe/place.tcl

# Stand the port buffers beside their pins
flow_stand_port_buffers $macro_halo

# Give each AXI4 output's gate no other load, and the reset-gated ready and valid outputs a reset branch of their own
# from the reset pin's buffer, so that the 228 ps that the grade leaves them inside the front end cover the pin, one
# inverter, the gate and the output's buffer. Synthesis shared both with the write and read channels' open flags and
# with the reset tree (the reset reached the gates through two cells that drove seven and eight loads).
set db [ord::get_db]
proc fe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set reset_net ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[string match port_buffer_* [[$iterm getInst] getName]]} {
    set reset_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$reset_net eq ""} {
  error "place: the reset port has no port buffer"
}
set copies 0
set reset_inputs {}
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_buffer [[fe_driver [$bterm getNet]] getInst]
  set inner [[$port_buffer findITerm A] getNet]
  set gate [[fe_driver $inner] getInst]
  if {[[$gate getMaster] isSequential]} {
    continue
  }

  # Move the gate's other loads to a copy of it
  set others {}
  foreach iterm [$inner getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    set copy [odb::dbInst_create $block [$gate getMaster] axi_gate_copy_$copies]
    set copy_net [odb::dbNet_create $block axi_gate_copy_net_$copies]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm Y] connect $copy_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }

  # Find a gate input that the reset reaches through inverters and buffers alone
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 4 && $net ne $reset_net} {incr depth} {
      set driver [fe_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match INV* $master]} {
        set parity [expr {1 - $parity}]
      } elseif {![string match BUF* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $reset_net} {
      lappend reset_inputs $iterm $parity
    }
  }
}
set branches [dict create]
set gated {}
foreach {iterm parity} $reset_inputs {
  lappend gated [$iterm getInst]
  if {![dict exists $branches $parity]} {
    set master [$db findMaster [expr {$parity ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
    set cell [odb::dbInst_create $block $master axi_reset_branch_$parity]
    set net [odb::dbNet_create $block axi_reset_branch_net_$parity]
    [$cell findITerm A] connect $reset_net
    [$cell findITerm Y] connect $net
    dict set branches $parity $net
  }
  $iterm disconnect
  $iterm connect [dict get $branches $parity]
}
puts "place: $copies AXI4 output gates copied for their other loads, [expr {[llength $reset_inputs] / 2}] reset inputs of AXI4 output gates on a branch of their own"

# Stand the gated outputs' gates and port flops beside their port buffers, and the branch between the reset pin and
# them, so that repair has no wire to mend on the 228 ps path. Left to the placer, repair strung six more cells between
# the branch and the gates in one build (-64.4 ps).
set cells {}
set sum_x 0
set sum_y 0
foreach gate $gated {
  foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  lappend cells $gate $x $y
  incr sum_x $x
  incr sum_y $y
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [set driver [fe_driver [$iterm getNet]]] ne ""} {
      set flop [$driver getInst]
      if {[[$flop getMaster] isSequential] && [$flop getPlacementStatus] in {NONE UNPLACED}} {
        lappend cells $flop $x $y
      }
    }
  }
}
lassign [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] pin_box
set count [llength $gated]
foreach parity [dict keys $branches] {
  set middle_x [expr {([$pin_box xMin] + $sum_x / $count) / 2}]
  set middle_y [expr {([$pin_box yMin] + $sum_y / $count) / 2}]
  lappend cells [$block findInst axi_reset_branch_$parity] $middle_x $middle_y
}
set farthest [flow_stand_cells $macro_halo $cells]
puts [format "place: %d cells of the reset-gated AXI4 outputs beside their pins, the farthest %.2f um away" \
  [expr {[llength $cells] / 3}] $farthest]
