# Shared flow setup

set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/layout

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set vt_flavors {R L SL}

# Cells that no step may pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Hard macros of every level
set macro_masters {fakeregfile_64x64 fakeram_256x64}

# Partition views that the top reads
set partitions {aida_lane aida_fe}

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
    if {[llength [info procs hook_$name]]} {
      hook_$name
    }
  }
}

proc flow_read_lefs {} {
  global lef_dir vt_flavors macro_masters build_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach block [flow_blocks] {
    read_lef [file dirname $build_dir]/$block/final/$block.lef
  }
}

# Partitions are read as blocks only at the top
proc flow_blocks {} {
  global level partitions
  if {$level eq "aida_mvu"} {
    return $partitions
  }
  return {}
}

proc flow_corner_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read both corners, slow for setup and fast for hold
proc flow_read_libs {} {
  global lib_dir macro_masters build_dir
  define_corners ss ff
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach file [flow_corner_libs $tag] {
      read_liberty -corner $corner $file
    }
    # Only a typical view exists for the SRAM macros
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block [flow_blocks] {
      read_liberty -corner $corner [file dirname $build_dir]/$block/final/${block}_$corner.lib
    }
  }
}

proc flow_set_rc {} {
  global platform
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
}

# Read the constraints, after the tree with port budgets from the mean clock arrival.
# The level's free_test_ports (the scan enable, and at the lane the test mode too) are left free of the SDC's case
# analysis, so that shift paths get hold repair too.
proc flow_read_sdc {clocked} {
  if {$clocked} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  foreach port $::free_test_ports {
    unset_case_analysis [get_ports $port]
  }
  if {$clocked} {
    set_propagated_clock [all_clocks]
    flow_partition_scan_hold
  }
}

# Move the minimum input delay of the scan inputs that end in a partition (partition_scan_hold_instances) earlier
# by partition_scan_hold_margin (ps), for the flow alone, so that hold repair gives them that much more delay
proc flow_partition_scan_hold {} {
  if {![info exists ::partition_scan_hold_margin]} {
    return
  }
  set moved 0
  foreach port [get_ports -filter "direction == input" scan_in*] {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set endpoint [get_property $path endpoint]
    if {[get_full_name [get_cells -of_objects $endpoint]] ni $::partition_scan_hold_instances} {
      continue
    }
    set clock [get_name [get_property $path startpoint_clock]]
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::partition_scan_hold_margin}] $port
    incr moved
  }
  puts "sdc: $moved scan inputs into $::partition_scan_hold_instances keep $::partition_scan_hold_margin ps more hold"
}

# Read the constraints again once a stage's parasitics are in, where the level's budget_reference is routed. The
# port budgets count from the register nearest the mean clock arrival, and on the opened database, without wires,
# the flow picked another register than sign-off does.
proc flow_refresh_budgets {} {
  if {[info exists ::budget_reference] && $::budget_reference eq "routed"} {
    flow_read_sdc 1
  }
}

# Open the previous stage's database with its timing set up
proc flow_open {stage {options {}}} {
  global build_dir dont_use_cells
  flow_read_libs
  read_db $build_dir/layout/$stage.odb
  flow_read_sdc [expr {"clocked" in $options}]
  flow_set_rc
  set_dont_use $dont_use_cells
  if {"slvt" ni $options} {
    set_dont_use *_ASAP7_75t_SL
  }
  flow_hook timing
  flow_straight_nets
}

# Nets that cross the partitions on one layer keep that layer and get no buffers,
# since the top can place no cell over a partition
proc flow_straight_nets {} {
  global straight_ports straight_layer
  if {![info exists straight_ports]} {
    return
  }
  # The named ports, and every other port whose pin the floorplan put on the straight layer
  set ports [get_ports $straight_ports]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $straight_layer} {
          lappend ports [get_ports [$bterm getName]]
        }
      }
    }
  }
  set nets [lsort -unique [get_nets -of_objects $ports]]
  set_dont_touch $nets
  set ::straight_nets $nets
  flow_hook straight_nets
  puts "flow: [llength $nets] nets kept straight on $::straight_layer"
}

# Give the macros' inputs extra hold, which their models lack at the fast corner
proc flow_macro_hold {} {
  global macro_clock_pins macro_hold_margin
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin $macro_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend macro_pins [get_pins [$inst getName]/$pin]
        }
      }
    }
  }
  if {[llength $macro_pins]} {
    set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_pins
  }

  # Give the aligned partitions' inputs extra hold too, since their clock pins hang on a short branch beside the
  # top's deep tree, whose variation the budgets' reference registers carry
  if {[info exists ::partition_hold_pins]} {
    set_clock_uncertainty -hold [expr {8 + $::partition_hold_margin}] [get_pins $::partition_hold_pins]
  }
}

# Extract the routed wires and hand them to the timer, which sees extracted wires only through SPEF
proc flow_read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Save the stage as a database and as DEF for the open tools
proc flow_save {stage} {
  global build_dir
  write_db $build_dir/layout/$stage.odb
  write_def $build_dir/layout/$stage.def
  puts "saved $build_dir/layout/$stage.odb"
}

# Stage reports
proc flow_report {stage} {
  global report_dir
  set file $report_dir/$stage.rpt
  puts "writing $file"
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  flow_metrics $stage
}

# One line per figure, read by the summary script
proc flow_metrics {stage {extra {}}} {
  global report_dir
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set std_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    } else {
      set std_area [expr {$std_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  # Worst transition at a pin of the clock network, the SDC's clock-path limit beside it
  set clock_slew 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew} {
        set clock_slew $slew
      }
    }
  }
  set file [open $report_dir/$stage.metrics w]
  puts $file "die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
  puts $file "core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]"
  puts $file "cells $cells"
  puts $file "slvt_cells $slvt"
  puts $file "std_area_um2 [format %.1f $std_area]"
  puts $file "tap_area_um2 [format %.1f $tap_area]"
  puts $file "macro_area_um2 [format %.1f $macro_area]"
  puts $file "utilization_pct [format %.2f [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]]"
  puts $file "setup_wns_ps_ss [format %.1f $setup_wns]"
  puts $file "setup_tns_ps_ss [format %.1f $setup_tns]"
  puts $file "hold_wns_ps_ff [format %.1f $hold_wns]"
  puts $file "hold_tns_ps_ff [format %.1f $hold_tns]"
  puts $file "clock_slew_ps [format %.1f $clock_slew]"
  foreach {key value} $extra {
    puts $file "$key $value"
  }
  close $file
}

# Level settings
source $flow_root/flow/$level/setup.tcl

# Scan twin of a flop master, or empty
proc flow_scan_master {name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return {}
}

# Core area for the netlist at a utilization, with scan and growth counted
proc flow_core_area {utilization growth} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set twin [flow_scan_master [$master getName]]
    if {$twin ne ""} {
      set scan [$db findMaster $twin]
      set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [expr {($cell_area * (1.0 + $growth) + $macro_area) / $utilization}]
  puts [format "outline: cells with scan %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core [expr {100.0 * $utilization}]]
  return $core
}

# Snap a length to a grid, upwards
proc flow_snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Cut a partition's supply pins into pieces, one for each stretch of stripe between two cut points of its net
# (supply_pin_cuts: net, first cut in um from the origin, pitch). Each piece is the same metal as before, so the
# partition's own run is unchanged. An analysis that injects a block's current at the centre of each pin shape then
# spreads it along the stripe, where the partition's own straps deliver it, instead of at the stripe's midpoint.
proc flow_cut_supply_pins {} {
  global supply_pin_cuts grid_pin_layer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach {net first pitch} $supply_pin_cuts {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "flow: no supply pin $net to cut"
    }
    set pieces 0
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[$layer getName] ne $grid_pin_layer || ($x2 - $x1) < ($y2 - $y1)} {
          odb::dbBox_create $new $layer $x1 $y1 $x2 $y2
          continue
        }
        set step [expr {round($pitch * $units)}]
        set cut [expr {round($first * $units)}]
        while {$cut <= $x1} {
          incr cut $step
        }
        set left $x1
        while {$cut < $x2} {
          odb::dbBox_create $new $layer $left $y1 $cut $y2
          incr pieces
          set left $cut
          incr cut $step
        }
        odb::dbBox_create $new $layer $left $y1 $x2 $y2
        incr pieces
      }
      $new setPlacementStatus $status
    }
    puts "flow: $net pins on $grid_pin_layer cut into $pieces pieces"
  }
}

# Mend slew, load and fanout, with the level's slew_margin (percent of the limit) in hand where it sets one
proc flow_repair_design {} {
  if {[info exists ::slew_margin]} {
    repair_design -slew_margin $::slew_margin
  } else {
    repair_design
  }
}

# Output pin on a clock net
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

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
