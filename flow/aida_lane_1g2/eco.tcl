# Lane row-mask change, 1.2 GHz grade

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set base_db $::env(ECO_BASE)
set eco_netlist $::env(FLOW_NETLIST)
set eco_dir $build_dir/eco
file mkdir $eco_dir
set window_um 2.0
set long_wire_um 20.0

# Open the routed base with its timing
flow_read_libs
read_db $base_db
flow_read_sdc 1
flow_set_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
flow_hook timing
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
puts "eco: base $base_db, [llength [$block getInsts]] instances"

# Name lookups without the escapes that the database keeps
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [eco_plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [eco_plain [$net getName]] $net
}

proc eco_inst {name} {
  global inst_by_name
  if {![dict exists $inst_by_name $name]} {
    error "eco: no instance $name in the base"
  }
  return [dict get $inst_by_name $name]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record the timing before the change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [list \
  setup_wns_ps_ss [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps_ss [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps_ff [format %.1f [sta::worst_slack -min]] \
  hold_tns_ps_ff [format %.1f [sta::total_negative_slack -min]]]
puts "eco: before $before"

# Remember every placement, to count moved cells at the end
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Cones of the changed registers from the resynthesized netlist, cut where the base already has the function
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/base.v
set liberty_files [flow_corner_libs SS]
foreach macro $macro_masters {
  lappend liberty_files $lib_dir/$macro.lib
}
exec python3 $flow_root/flow/scripts/eco_cones.py --base $eco_dir/base.v --new $eco_netlist \
  --liberty {*}$liberty_files --skip-ports scan_out* --out $eco_dir/patch.txt >@ stdout 2>@ stderr

global_route -start_incremental

# Build the new nets and cells
set new_nets [dict create]
set new_insts {}
set new_flops {}
set touched_nets {}
set rewired {}
set watched {}

proc eco_net {reference} {
  global block net_by_name new_nets touched_nets
  lassign $reference kind name
  if {$kind eq "base"} {
    if {![dict exists $net_by_name $name]} {
      error "eco: no net $name in the base"
    }
    set net [dict get $net_by_name $name]
  } elseif {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block [string map {[ _ ] _ $ _} $name]]
    }
    set net [dict get $new_nets $name]
  } else {
    return {}
  }
  lappend touched_nets $net
  return $net
}

set patch [open $eco_dir/patch.txt]
set patch_lines {}
foreach line [split [read $patch] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend patch_lines $line
  }
}
close $patch

foreach line $patch_lines {
  set action [lindex $line 0]
  if {$action eq "cell" || $action eq "flop"} {
    lassign $line action name master
    if {$action eq "flop"} {
      set twin [flow_scan_master $master]
      if {$twin eq ""} {
        error "eco: no scan twin for $master"
      }
      set master $twin
      set name [eco_escaped $name]
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    lappend new_insts $inst
    if {$action eq "flop"} {
      lappend new_flops $inst
    }
    foreach {pin reference} [lrange $line 3 end] {
      set net [eco_net $reference]
      if {$net ne ""} {
        [$inst findITerm $pin] connect $net
      }
    }
  } elseif {$action eq "connect"} {
    lassign $line action name pin reference
    set iterm [[eco_inst $name] findITerm $pin]
    lappend watched $iterm
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched_nets $old
      lappend rewired $old
      $iterm disconnect
    }
    $iterm connect [eco_net $reference]
  } else {
    error "eco: the patch changes a port ($line), which a lane change may not"
  }
}
puts "eco: [llength $new_insts] instances added, [llength $new_flops] of them registers, [llength $rewired] inputs rewired"

# Give the new loads of an input port that already feeds old logic a buffer of their own at the port,
# so that the port's old paths, which were closed against its weak outside driver, keep their timing.
# A port that only the change reads gets its buffer too, since sign-off wants one at every port. The 1.1 GHz grade's
# change gave acc_rowen one only through hold padding, which the grade's lane did not need there.
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set old_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $new_insts} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {![llength $new_loads]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set strength [expr {[llength $new_loads] > 2 ? 4 : 2}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx${strength}_ASAP7_75t_R] eco_port_$name]
  set branch [odb::dbNet_create $block eco_port_net_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend new_insts $buffer
  lappend touched_nets $net $branch
  set box [$bterm getBBox]
  dict set port_buffers $buffer [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts "eco: [llength $new_loads] new loads of [$bterm getName] moved behind a buffer of their own"
}

# Sweep the logic that only fed the rewired inputs
set removed 0
set destroyed_nets {}
set pending $rewired
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $destroyed_nets || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && $other ne $net && [$other getSigType] ni {POWER GROUND}} {
      lappend inputs $other
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend destroyed_nets $net
  incr removed
  foreach other $inputs {
    lappend touched_nets $other
    lappend pending $other
  }
}
puts "eco: $removed dead cells removed"

# Seed each new cell at the mean place of the drivers of its inputs and the loads of its outputs, loads counted twice,
# then settle the new cells among themselves. Far loads of a wide net such as the reset would pull it off.
# A new register follows its inputs alone, since its output has the whole cycle. A gate fed by the
# channel's ports stands at them, so that one signal crosses the partition to its register, and any
# other gate that feeds an existing register stands beside it, where the old gate before it was timed.
proc eco_pin_place {iterm} {
  global places
  set neighbour [$iterm getInst]
  if {[dict exists $places $neighbour]} {
    return [dict get $places $neighbour]
  }
  return [eco_center $neighbour]
}

set places [dict create]
foreach inst $new_insts {
  dict set places $inst {}
}
proc eco_register_loads {inst} {
  global new_insts
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load ni $new_insts && [string match SDF* [[$load getMaster] getName]]} {
        lappend points [eco_center $load]
      }
    }
  }
  return $points
}

# Ports of the channel that feed a cell, whose budget leaves the least time
proc eco_channel_ports {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [regexp {^(op|ld|acc)_} [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

dict for {buffer place} $port_buffers {
  dict set places $buffer $place
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $port_buffers $inst]} {
      continue
    }
    set points [eco_channel_ports $inst]
    if {![llength $points]} {
      set points [eco_register_loads $inst]
    }
    if {[llength $points]} {
      set xs 0
      set ys 0
      foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
      }
      dict set places $inst [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set output [$iterm isOutputSignal]
      if {$output && $inst in $new_flops} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
          lappend points [eco_pin_place $other]
          if {$output} {
            lappend points [eco_pin_place $other]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "INPUT") != $output} {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach point $points {
      if {$point eq ""} {
        continue
      }
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
      incr count
    }
    if {$count} {
      dict set places $inst [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}

# Join each new register to the clock leaf of the nearest free-running register
proc eco_free_running {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set free_leaves [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {$inst in $new_flops || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $free_leaves $leaf]} {
    dict set free_leaves $leaf [eco_free_running $leaf]
  }
  if {[dict get $free_leaves $leaf]} {
    lappend registers [list $inst [eco_center $inst]]
  }
}

proc eco_nearest {place candidates} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    set distance [eco_distance $place [lindex $candidate 1]]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $candidate 0]
      set best_distance $distance
    }
  }
  return $best
}

foreach flop $new_flops {
  set neighbour [eco_nearest [dict get $places $flop] $registers]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend touched_nets $leaf [[$neighbour findITerm SE] getNet]
  puts "eco: [$flop getName] clocked by [$leaf getName] beside [$neighbour getName]"
}

# Splice the new registers into a chain just ahead of the register nearest the first, in a path that visits each once.
# Buffers that repair put on the chain stay ahead of the new registers, and an even count keeps the chain's inversion parity.
if {[llength $new_flops]} {
  set successor [eco_nearest [dict get $places [lindex $new_flops 0]] $registers]
  set order {}
  set left $new_flops
  set here [eco_center $successor]
  while {[llength $left]} {
    set best {}
    foreach flop $left {
      if {$best eq "" || [eco_distance $here [dict get $places $flop]] < [eco_distance $here [dict get $places $best]]} {
        set best $flop
      }
    }
    set order [linsert $order 0 $best]
    set here [dict get $places $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set scan_input [$successor findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  lappend touched_nets $previous
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_input connect $previous
  lappend touched_nets $previous
  lappend watched $scan_input
  puts "eco: [llength $order] registers spliced into a chain ahead of [$successor getName]"
}

# Clear the fill around given places so that new cells find room there
proc eco_clear_fill {points} {
  global block dbu window_um
  set window [expr {int($window_um * $dbu)}]
  set boxes [dict create]
  foreach point $points {
    lassign $point x y
    dict set boxes [list [expr {$x / $window}] [expr {$y / $window}]] 1
  }
  set cleared 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    lassign [eco_center $other] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    set hit 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $boxes [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
          set hit 1
        }
      }
    }
    if {$hit} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
  return $cleared
}

set fill_removed [eco_clear_fill [dict values $places]]
puts "eco: $fill_removed fill cells cleared"

# Place the new cells with every other cell locked
set unlocked [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set unlocked [$inst getName] 1
  }
}
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# Give a new gate that drives a long wire the strongest drive of its kind
set strengthened 0
foreach inst $new_insts {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|BUF)} $name] || ![regexp {^(.*x)\d+(_ASAP7_75t_.*)$} $name -> stem vt]} {
    continue
  }
  set net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length < $long_wire_um} {
    continue
  }
  foreach strength {4 3 2} {
    set stronger [$db findMaster ${stem}${strength}$vt]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr strengthened
      break
    }
  }
}
puts "eco: $strengthened new gates given a stronger drive for their long wires"
detailed_placement
check_placement

# Nets whose pins the change added, removed, moved or resized
proc eco_changed_nets {} {
  global block start_places touched_nets destroyed_nets
  set nets {}
  foreach net [lsort -unique $touched_nets] {
    if {$net ni $destroyed_nets} {
      lappend nets $net
    }
  }
  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $start_places $name]} {
      lassign [dict get $start_places $name] x y orient master
      if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq [list $x $y $orient $master]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Route what changed again
proc eco_route {} {
  global report_dir bottom_layer top_layer
  set count 0
  foreach net [eco_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "eco: $count nets to route again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  return $count
}

set rerouted [eco_route]

# Pad each input of a new cell, and each old input that the change rewired, that misses hold with buffers
# beside it, as many as the miss needs and setup has in hand. Repair would pad at the register and slow
# the old, already padded input of the same gate as well, and its buffers for old paths found room only far
# off among the locked fill. An input behind a new gate whose own inputs miss waits, since padding that gate
# helps all its loads.
set pads 0
set pad_delay_ff 10.0
set pad_delay_ss 30.0
proc eco_watched_pins {} {
  global new_insts watched
  set iterms $watched
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

for {set round 0} {$round < 6} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set missing [dict create]
  foreach iterm [eco_watched_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set hold [get_property $pin slack_min]
    set count [expr {min(int(ceil(($hold_margin - $hold) / $pad_delay_ff)), int(floor([get_property $pin slack_max] / $pad_delay_ss)))}]
    if {$hold < $hold_margin && $count > 0} {
      dict lappend missing $inst [list $iterm $pin $count]
    }
  }
  set wanted {}
  set points {}
  dict for {inst entries} $missing {
    foreach entry $entries {
      lassign $entry iterm pin count
      set upstream 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [dict exists $missing [$other getInst]]} {
          set upstream 1
        }
      }
      if {!$upstream} {
        lappend wanted $pin $count [eco_center $inst]
        lappend points [eco_center $inst]
      }
    }
  }
  if {![llength $wanted]} {
    break
  }
  global_route -start_incremental
  incr fill_removed [eco_clear_fill $points]
  foreach {pin count place} $wanted {
    for {set index 0} {$index < $count} {incr index} {
      incr pads
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_pad_$pads -net_name eco_pad_net_$pads \
        -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_pad_* [$inst getName]] && $inst ni $new_insts} {
      lappend new_insts $inst
    }
  }
  puts "eco: [expr {[llength $wanted] / 3}] inputs padded for hold, $pads buffers so far"
  detailed_placement
  check_placement
  incr rerouted [eco_route]
}

# Win back setup that the new wires cost old paths by sizing alone, in place and within each footprint
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  if {[sta::worst_slack -max] >= 0} {
    break
  }
  puts "eco: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps after routing, sizing"
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_buffering -skip_gate_cloning -match_cell_footprint
  detailed_placement
  check_placement
  incr rerouted [eco_route]
}
foreach inst [$block getInsts] {
  if {[dict exists $unlocked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Fill the rows again
filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Count the cells added and moved against the base
set added 0
set fill_added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    if {[[$inst getMaster] isFiller]} {
      incr fill_added
    } else {
      incr added
    }
    continue
  }
  lassign [dict get $start_places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: $added cells added, $moved moved, $resized resized, $removed removed, fill $fill_removed cleared and $fill_added placed"

# Write the hand-off files
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef

set violations 0
if {[file exists $report_dir/eco.drc]} {
  set file [open $report_dir/eco.drc]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $file
}

flow_report eco
set extra [list cells_added $added cells_moved $moved cells_resized $resized cells_removed $removed fill_cleared $fill_removed fill_added $fill_added \
  nets_rerouted $rerouted router_violations $violations]
foreach {key value} $before {
  lappend extra before_$key $value
}
flow_metrics eco $extra
flow_save 8_final
