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

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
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

estimate_parasitics -placement
repair_clock_nets
detailed_placement
flow_read_sdc 1
estimate_parasitics -placement

# Arrival of the clock's rising edge at a pin at one corner, midway between early and late, as the port budgets
# count the mean arrival at the registers
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Put a tree buffer ahead of a clock pin, beside the net's driver, and return it
proc clock_insert_ahead {iterm name} {
  global block db cts_buffer
  set net [$iterm getNet]
  set driver [clock_net_driver $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok x y
  } else {
    lassign [$iterm getAvgXY] ok x y
  }
  set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A partition's registers sit behind its clock pin by the inner latency that its view stage wrote. The port budgets
# take that partition's registers and the level's own to share one mean clock arrival (Port budgets, Derivation), so
# a partition that the tree builder clocks early gets tree buffers ahead of its pin until the two means meet at the
# slow corner, the level's own grown by the share that routing adds to its deep tree. A partition that it clocks
# late is left as it is and reported.
if {[info exists partition_clock_align]} {
  foreach {instance clock_pin clock} $partition_clock_align {
    set inst [$block findInst $instance]
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm $clock_pin]
    set latency_file [file dirname $build_dir]/$master/final/${master}_latency.txt
    set inner {}
    foreach line [split [string trim [read [set channel [open $latency_file]]]] \n] {
      if {[lindex $line 0] eq $clock} {
        set inner [lindex $line 1]
      }
    }
    close $channel
    if {$inner eq ""} {
      error "clock: $latency_file gives no latency for $clock"
    }
    set target [expr {[mean_clock_arrival $clock ss] * (1.0 + $partition_clock_wire_growth)}]
    set added 0
    # Until a buffer has been measured, take one of about 30 ps
    set last_step 30.0
    while 1 {
      set arrival [expr {[clock_pin_arrival [get_pins $instance/$clock_pin] $clock ss] + $inner}]
      set short [expr {$target - $arrival}]
      if {$short < $last_step / 2.0 || $added >= $partition_clock_max_buffers} {
        break
      }
      clock_insert_ahead $iterm clock_align_${instance}_$added
      incr added
      estimate_parasitics -placement
      set after [expr {[clock_pin_arrival [get_pins $instance/$clock_pin] $clock ss] + $inner}]
      set last_step [expr {$after - $arrival}]
    }
    puts [format "clock: %s registers at %.1f ps against the level's mean %.1f ps at SS, %d buffers added ahead of %s" \
      $instance $arrival $target $added $clock_pin]
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
flow_report 4_cts
flow_save 4_cts
