# Top-level clk_core trunk

# Inner clock latency of a partition (ps at SS, from its clock pin to the mean of its registers), as its view stage
# wrote it
proc trunk_inner_latency {master clock} {
  global build_dir
  set path [file dirname $build_dir]/$master/final/${master}_latency.txt
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "clock: $path gives no latency for $clock"
}

# Place a tree buffer on a net and return its output net
proc trunk_buffer {name net x y {master ""}} {
  global block db dbu trunk_buffer_master
  if {$master eq ""} {
    set master $trunk_buffer_master
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $out
}

# Build the trunk from the clock port east along the middle of the channel. Each partition's clock pin gets a tap
# buffer of its own beside it, across half the channel from the trunk: the lanes' pins on their north edges, the
# front end's in the middle of its south edge. On a trunk net the timer read each partition pin as 16 ps more delay
# to every load after it, which no routed measurement showed, and the tap keeps the pins off the trunk.
# A trunk buffer drives at most trunk_segment um of trunk, on wires of twice the width and spacing.
proc trunk_build {port_net pins} {
  global block dbu trunk_segment trunk_nets trunk_ndr trunk_buffer_master trunk_tap_master
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set port_x [expr {[$box xMax] / double($dbu)}]
  set trunk_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # Order the taps from west to east
  set taps {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend taps [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  }
  set taps [lsort -real -index 0 $taps]
  set east [lindex $taps end 0]

  # Lay the trunk buffers at even steps, as few as keep each segment within trunk_segment
  set start [expr {$port_x + 1.0}]
  set count [expr {int(ceil(($east - $start) / $trunk_segment))}]
  set step [expr {($east - $start) / $count}]
  set net $port_net
  set trunk_nets {}
  set drivers {}
  for {set index 0} {$index < $count} {incr index} {
    set driver_x [expr {$start + $index * $step}]
    set net [trunk_buffer clock_trunk_$index $net $driver_x $trunk_y $trunk_buffer_master]
    lappend trunk_nets $net
    lappend drivers $driver_x
  }

  # Hang each pin's tap on the trunk net that passes it, standing in the channel beside the pin
  foreach tap $taps {
    lassign $tap x y iterm
    set index [expr {[llength $drivers] - 1}]
    while {$index > 0 && [lindex $drivers $index] > $x} {
      incr index -1
    }
    set inst [[$iterm getInst] getName]
    set side [expr {$y > $trunk_y ? -1.0 : 1.0}]
    $iterm disconnect
    $iterm connect [trunk_buffer clock_tap_$inst [lindex $trunk_nets $index] $x [expr {$y + $side}] $trunk_tap_master]
    puts [format "clock: %s/%s on trunk net %d at x %.1f um" $inst [[$iterm getMTerm] getName] $index $x]
  }

  # Widen the trunk's wires
  if {[$block findNonDefaultRule $trunk_ndr] eq "NULL"} {
    create_ndr -name $trunk_ndr -width *2 -spacing *2
  }
  foreach net $trunk_nets {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
  }
  puts [format "clock: trunk of %d buffers along y %.3f um, one every %.1f um" $count $trunk_y $step]
}

# Mean register arrival behind a partition's clock pin at SS, from the output of its tap
proc trunk_partition_arrival {instance clock} {
  set inst [[ord::get_db_block] findInst $instance]
  set master [[$inst getMaster] getName]
  set driver [clock_net_driver [[$inst findITerm $clock] getNet]]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [expr {[clock_pin_arrival $pin $clock ss] + [trunk_inner_latency $master $clock]}]
}

# Put as many delay buffers at a point ahead of a clock pin as fit whole into the time by which the group falls
# short of its target, and return the buffers added and the group's arrival after them
proc trunk_delay {iterm name x y measure arrival target} {
  global trunk_max_delay_buffers trunk_delay_master trunk_delay_step
  set count [expr {min(int(floor(($target - $arrival) / $trunk_delay_step)), $trunk_max_delay_buffers)}]
  for {set added 0} {$added < $count} {incr added} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [trunk_buffer ${name}_$added $net $x $y $trunk_delay_master]
  }
  estimate_parasitics -placement
  return [list $count [uplevel #0 $measure]]
}

# Time the partitions' registers and the top's against each other. Each partition's registers should sit at its
# offset from the top's mean arrival (trunk_offsets, ps at SS). The group that is latest against its offset sets the
# time, and every other group gets buffers up to it: the top's registers in a delay line at the root of their tree,
# a partition ahead of its clock pin.
proc trunk_align {port_net} {
  global block dbu trunk_offsets

  # Find the root of the register tree beside the trunk
  set root {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
      set root $iterm
    }
  }

  # Measure each group as the trunk leaves it
  set top [mean_clock_arrival clk_core ss]
  set reference $top
  set partitions {}
  foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    foreach {pattern offset} $trunk_offsets {
      if {[string match $pattern $inst]} {
        set arrival [trunk_partition_arrival $inst clk_core]
        lappend partitions $inst $offset $arrival
        set reference [expr {max($reference, $arrival - $offset)}]
        puts [format "clock: %s registers at %.1f ps at SS from the trunk, the top's at %.1f ps" $inst $arrival $top]
        break
      }
    }
  }

  # Delay the top's registers, then each partition, up to the reference
  lassign [$root getAvgXY] ok x y
  lassign [trunk_delay $root clock_delay [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    {mean_clock_arrival clk_core ss} $top $reference] added top
  puts [format "clock: the top's registers at %.1f ps at SS against %.1f ps, %d buffers at the root of their tree" \
    $top $reference $added]
  foreach {inst offset natural} $partitions {
    # Stand the buffers beside the partition's tap, ahead of it
    set iterm [[$block findInst clock_tap_$inst] findITerm A]
    lassign [[[$block findInst clock_tap_$inst] findITerm A] getAvgXY] ok x y
    set y [expr {$y / double($dbu)}]
    lassign [trunk_delay $iterm clock_delay_$inst [expr {$x / double($dbu)}] $y \
      [list trunk_partition_arrival $inst clk_core] $natural [expr {$reference + $offset}]] added arrival
    puts [format "clock: %s registers at %.1f ps at SS, %+.1f ps from the top's against %+.1f ps, %d buffers ahead of its pin" \
      $inst $arrival [expr {$arrival - $top}] $offset $added]
  }
}
