# Scan swap and stitch

proc scan_skipped {name} {
  global scan_skip_patterns
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Net of a port, made when synthesis left the port unconnected
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $name]
    $bterm connect $net
  }
  return $net
}

# Replace each plain flop by its scan twin, keeping name, place and nets
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set twin [flow_scan_master [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_skipped $name]} {
      incr skipped
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      # A Q output is rebuilt from QN through an inverter
      if {$pin eq "Q"} {
        set inverted [scan_net ${name}_qn]
        [$scan findITerm QN] connect $inverted
        regexp {_ASAP7_75t_(R|L|SL)$} $twin -> vt
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_qinv]
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $net
        continue
      }
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped left out by pattern"
}

# Clock port that a clock pin traces back to, through buffers, inverters and gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

proc scan_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order stitching units in column strips, one strip a chain, running down its west half and back up its east half.
# Both ends of every chain then lie at the north edge, where the scan ports are.
proc scan_split {units count} {
  set sorted [lsort -integer -index 1 $units]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [scan_rows [lrange $strip 0 [expr {$half - 1}]] -decreasing]
    set up [scan_rows [lrange $strip $half end] -increasing]
    lappend chains [concat $down $up]
  }
  return $chains
}

# Order units row by row, turning at the end of each row, so that no hop runs back across the strip.
# A level whose flops stand in a long channel orders them in columns 2 um wide instead,
# so that each chain crosses the channel's width once instead of once a row.
proc scan_rows {units order} {
  if {[info exists ::scan_columns] && $::scan_columns} {
    set column [expr {2 * [[ord::get_db_block] getDefUnits]}]
    set columns [dict create]
    foreach unit $units {
      dict lappend columns [expr {[lindex $unit 1] / $column}] $unit
    }
    set ordered {}
    set turn [expr {$order eq "-increasing"}]
    foreach x [lsort -integer [dict keys $columns]] {
      set units_in_column [lsort -integer -index 2 [dict get $columns $x]]
      if {$turn} {
        set units_in_column [lreverse $units_in_column]
      }
      lappend ordered {*}$units_in_column
      set turn [expr {!$turn}]
    }
    return $ordered
  }
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [lindex $unit 2] $unit
  }
  set ordered {}
  set turn 0
  foreach y [lsort -integer $order [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set turn [expr {!$turn}]
  }
  return $ordered
}

# Stitch the scan flops of each clock domain into its chains by location
proc scan_stitch {} {
  global scan_domains sync_first_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Gather the scan flops by clock domain
  set flops [dict create]
  set firsts {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops $root $inst
    if {[string match $sync_first_pattern [$inst getName]]} {
      lappend firsts $inst
    }
  }

  # Pair each synchronizer first stage with its second, which then follows it
  set follower [dict create]
  foreach first $firsts {
    set name [$first getName]
    set second [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$second eq "NULL"} {
      error "scan: no second stage for $name"
    }
    dict set follower $first $second
  }
  set followers [dict values $follower]

  set stitched 0
  foreach domain $scan_domains {
    lassign $domain clock first_chain last_chain
    set count [expr {$last_chain - $first_chain + 1}]
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on $clock"
    }
    set units {}
    foreach inst [dict get $flops $clock] {
      if {$inst in $followers} {
        continue
      }
      lappend units [list $inst {*}[scan_position $inst]]
    }
    set index $first_chain
    foreach chain [scan_split $units $count] {
      set previous [scan_port_net scan_in\[$index\]]
      set length 0
      foreach unit $chain {
        set inst [lindex $unit 0]
        set members [list $inst]
        if {[dict exists $follower $inst]} {
          lappend members [dict get $follower $inst]
        }
        foreach member $members {
          [$member findITerm SI] connect $previous
          set previous [[$member findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [scan_net [$member getName]_qn]
            [$member findITerm QN] connect $previous
          }
          incr length
        }
      }

      # Drive the chain's output port through a buffer by its last flop
      set port [$block findBTerm scan_out\[$index\]]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        scan_drop_ties $old
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buf_$index]
      set out [scan_net scan_out_$index]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out
      $port connect $out
      set last [lindex $members end]
      $buffer setLocation {*}[[$last getBBox] xMin] [[$last getBBox] yMin]
      $buffer setPlacementStatus PLACED
      puts "scan: chain $index on $clock, $length flops"
      incr stitched $length
      incr index
    }
  }
  puts "scan: $stitched flops stitched"
}

# Remove a tie cell that only drove a scan output
proc scan_drop_ties {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set ties {}
  set buffers {}
  set feeds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$iterm isOutputSignal]} {
      # Synthesis can leave a port buffer between the tie and the port
      lappend feeds [[$inst findITerm A] getNet]
      lappend buffers $inst
      continue
    }
    if {![string match TIE* $master]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    set shared 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$other getSigType] ni {POWER GROUND}} {
        set shared 1
      }
    }
    if {!$shared} {
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach feed $feeds {
    if {$feed ne "NULL" && [llength [$feed getITerms]] <= 1} {
      scan_drop_ties $feed
    }
  }
}
