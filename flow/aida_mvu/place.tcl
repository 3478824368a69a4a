# Pass-through placement

set block [ord::get_db_block]
set db [ord::get_db]

# Buffer the scan ports that the netlist ties straight to a partition's chain, since no stitching passes them.
# The buffers are strong ones, because they are kept from repair and drive the wire to the far partition alone.
set scan_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    continue
  }
  set buffer [odb::dbInst_create $block $scan_buffer scan_port_buffer_$count]
  set inner [odb::dbNet_create $block scan_port_net_$count]
  [lindex $iterms 0] disconnect
  [lindex $iterms 0] connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr count
}
puts "ports: $count scan ports of the partitions buffered"
set dbu [$block getDefUnits]
set site [expr {round(0.054 * $dbu)}]

# Find the channel between the lanes and the front end
set channel_low 0
set channel_high inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    aida_lane {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    }
    aida_fe {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    }
  }
}

# Collect the channel rows and what already stands in them
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
# Rows beside the partitions' halos are cut into short pieces and are left out
set row_ys {}
set die_width [[$block getDieArea] dx]
foreach y [lsort -integer [dict keys $row_spans]] {
  set length 0
  foreach span [dict get $row_spans $y] {
    incr length [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  if {$length > 0.9 * $die_width} {
    lappend row_ys $y
  }
}
set row_taken [dict create]
foreach y $row_ys {
  dict set row_taken $y {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [dict exists $row_taken [[$inst getBBox] yMin]]} {
    set box [$inst getBBox]
    dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
puts "pass: channel [expr {$channel_low / double($dbu)}] to [expr {$channel_high / double($dbu)}] um, [llength $row_ys] full rows"

# Gather each bit's flops, its input gate and its output driver
set pass_bits [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_pass_through\.stage(\d)_q\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    dict set pass_bits $bit stage$stage $inst
  }
}
set bits [dict size $pass_bits]
set strong_inverter [$db findMaster INVx8_ASAP7_75t_R]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set strong_flop [$db findMaster SDFHx4_ASAP7_75t_L]
foreach bit [dict keys $pass_bits] {
  set in_net [[$block findBTerm pass_in\[$bit\]] getNet]
  set out_net [[$block findBTerm pass_out\[$bit\]] getNet]
  # Each input enters its first stage through a buffer of its own beside it, at the far end of the M7 wire from
  # the pin, so that no outside driver sees the block's gates
  set loads [$in_net getITerms]
  set buffer [odb::dbInst_create $block $port_buffer pass_in_buffer_$bit]
  set buffered [odb::dbNet_create $block pass_in_buffered_$bit]
  set gates [list $buffer]
  $in_net setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
    lappend gates [$iterm getInst]
  }
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  $in_net setDoNotTouch 1
  dict set pass_bits $bit input $gates
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getName] eq [[dict get $pass_bits $bit stage3] getName]} {
    set driver {}
  } elseif {[string match INVx* [[$driver getMaster] getName]]} {
    # Drive the long wire over the lanes from a strong inverter beside the last flop
    $driver swapMaster $strong_inverter
  } else {
    error "pass: pass_out\[$bit\] is driven by [[$driver getMaster] getName], not an inverter"
  }
  dict set pass_bits $bit output $driver

  # The last flop drives its inverter and the next scan input, so it gets the strongest scan flop
  [dict get $pass_bits $bit stage3] swapMaster $strong_flop
  dict set pass_bits $bit x [lindex [[$block findBTerm pass_out\[$bit\]] getFirstPinLocation] 1]
}
puts "pass: $bits bits"

# Place a group of cells side by side in the first row of a band where it fits nearest to x
proc pass_place_group {cells x rows} {
  global row_spans row_taken site
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set best {}
  set best_cost inf
  foreach y $rows {
    foreach span [dict get $row_spans $y] {
      lassign $span low high orient
      set want [expr {$low + ($x - $width / 2 - $low) / $site * $site}]
      set left [expr {max($low, $want)}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach taken [dict get $row_taken $y] {
          lassign $taken taken_low taken_high
          if {$left < $taken_high && $left + $width > $taken_low} {
            set left [expr {$low + ($taken_high - $low + $site - 1) / $site * $site}]
            set moved 1
          }
        }
      }
      if {$left + $width > $high} {
        continue
      }
      set cost [expr {abs($left - $want)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $left $orient]
      }
    }
  }
  if {$best eq ""} {
    error "pass: no room for [[lindex $cells 0] getName]"
  }
  lassign $best y left orient
  dict lappend row_taken $y [list $left [expr {$left + $width}]]
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $left $y
    $cell setPlacementStatus FIRM
    incr left [[$cell getMaster] getWidth]
  }
  return $best_cost
}

# Stand each bit's flops in bands at its own x: the first stage against the front end, the last against the lanes
set bottom [lrange $row_ys 0 5]
set middle [lrange $row_ys end-8 end-5]
set top [lrange $row_ys end-4 end]
set worst 0
foreach entry [lsort -integer -index 1 [lmap bit [dict keys $pass_bits] {list $bit [dict get $pass_bits $bit x]}]] {
  lassign $entry bit x
  set cells [dict get $pass_bits $bit]
  set offset [pass_place_group [list {*}[dict get $cells input] [dict get $cells stage1]] $x $top]
  set worst [expr {max($worst, $offset)}]
  set offset [pass_place_group [list [dict get $cells stage2]] $x $middle]
  set worst [expr {max($worst, $offset)}]
  set offset [pass_place_group [list [dict get $cells stage3] {*}[dict get $cells output]] $x $bottom]
  set worst [expr {max($worst, $offset)}]
}
puts [format "pass: %d bits placed, at most %.2f um from their pins' x" $bits [expr {$worst / double($dbu)}]]
