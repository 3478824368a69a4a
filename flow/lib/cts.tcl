# Clock tree stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_open 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_root/flow/$level/clock.tcl

# Take the macros' clock pins off their nets, so that the tree builder balances registers alone
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Take the partitions' clock pins off too, where the level feeds them from a trunk of its own
set partition_clocks {}
if {[info exists clock_trunk_script]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $partition_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend partition_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  puts "clock: [expr {[llength $partition_clocks] / 2}] partition clock pins taken off the tree"
}

clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer -max_skew $cts_max_skew -apply_ndr $cts_ndr \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Leaf nets below a clock net, through the tree's buffers
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list 1 {*}[[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  return {0 0 0}
}

# Repeat long tree wires. The tree builder bounds the transition at the registers, not on its own trunk: at the
# top one trunk net ran 221 um from one buffer along the channel, and its far loads saw 90 ps at SS after routing,
# against the SDC's 80 ps. A tree net whose farthest load lies more than clock_max_wire_length from its driver gets
# a tree buffer halfway to each load beyond half that length, so that the net's long branches all gain one buffer.
if {[info exists clock_max_wire_length]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set repeated 0
  set long_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $cts_buffer} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set loads {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      lappend loads [list $iterm $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $clock_max_wire_length} {
      continue
    }
    incr long_nets
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance <= $clock_max_wire_length / 2.0} {
        continue
      }
      set name clock_repeater_$repeated
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm connect $out
      $buffer setLocation [expr {int(($x + $dx) / 2)}] [expr {int(($y + $dy) / 2)}]
      $buffer setPlacementStatus PLACED
      incr repeated
    }
  }
  puts "clock: $repeated repeaters on $long_nets tree nets longer than $clock_max_wire_length um"
  detailed_placement
}

# Feed each macro from a buffer of its own, taken off the tree some levels above the nearest leaf.
# The macros' clock pins load about 25 fF each, so their buffer starts higher up to arrive with the registers.
set db [ord::get_db]
set hung 0
set buffers [dict create]
foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best {}
  set best_distance inf
  foreach leaf [clock_leaf_nets $net] {
    lassign [clock_net_driver_xy $leaf] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }
  set feed $best
  for {set step 0} {$step < $macro_clock_levels} {incr step} {
    set driver [clock_net_driver $feed]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL" || $feed eq $net} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set inst [$iterm getInst]
  set key [$inst getName]/[$feed getName]
  if {![dict exists $buffers $key]} {
    set name clock_macro_buf_[dict size $buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set buffers $key $out
  }
  $iterm connect [dict get $buffers $key]
  incr hung
}
puts "clock: $hung macro clock pins fed by [dict size $buffers] buffers at register depth"

# Feed the partitions from the level's trunk
if {[info exists clock_trunk_script]} {
  source $clock_trunk_script
  set dbu [$block getDefUnits]
  foreach net [lsort -unique [dict values $partition_clocks]] {
    trunk_build $net [dict keys [dict filter $partition_clocks value $net]]
  }
  detailed_placement
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement
flow_read_sdc 1
estimate_parasitics -placement

report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
flow_report 4_cts
flow_save 4_cts
