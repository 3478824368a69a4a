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
puts "tree: done"
