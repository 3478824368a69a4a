# Clock insertion delay and skew at the registers

set corner $::env(FLAT_CORNERS)
source [file join [file dirname [info script]] read_hierarchy.tcl]

# Sort each clock's register pins by the level that holds them, the top's own under "top"
set partitions $::env(TREE_PARTITIONS)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set group top
    set head [lindex [split [get_full_name $pin] /] 0]
    if {$head in $partitions} {
      set group $head
    }
    dict lappend arrivals $group $arrival
    dict lappend arrivals all $arrival
  }

  # Report the spread of each group
  dict for {group times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "tree: %s %s %s %d %.1f %.1f %.1f" $corner $name $group [llength $times] $low $mean $high]
  }
}
# Count the tree's buffers and inverters of each clock by the level that holds them, with their area
set links [dict create]
set tree_counts [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set group top
  set head [lindex [split $name /] 0]
  if {$head in $partitions && [string first / $name] > 0} {
    set group $head
  }
  set area [get_property [get_property $cell liberty_cell] area]
  foreach clock [get_property $pin clocks] {
    set key [list [get_name $clock] $group]
    dict update tree_counts $key entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
      set entry [list [incr count] [expr {$total + $area}]]
    }
  }

  # Note each buffer of the level's own tree that drives nothing but one other buffer, with the wire between them
  if {$group eq "top"} {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1} {
      set next [get_cells -of_objects [lindex $loads 0]]
      if {[regexp {^(BUF|INV)} [get_property $next ref_name]] && [string first / [get_full_name $next]] < 0} {
        with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
          error "tree: no wire capacitance for [get_full_name $net]: $text"
        }
        dict set links $name [list [get_full_name $next] $wire]
      }
    }
  }
}
dict for {key entry} $tree_counts {
  puts [format "cells: %s %s %s %d %.3f" $corner {*}$key {*}$entry]
}

# Report every chain of three or more buffers in which each drives only the next, from its first buffer, with the
# wire capacitance (fF) between each two: a link that drives no wire only adds delay
set inner [dict create]
dict for {from entry} $links {
  dict set inner [lindex $entry 0] 1
}
dict for {from entry} $links {
  if {[dict exists $inner $from]} {
    continue
  }
  set chain [list $from]
  set count 1
  while {[dict exists $links [lindex $chain end]]} {
    lassign [dict get $links [lindex $chain end]] next wire
    lappend chain [format %.3f $wire] $next
    incr count
  }
  if {$count >= 3} {
    puts "chain: $corner $count $chain"
  }
}
puts "tree: done"
