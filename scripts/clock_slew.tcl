# Slew at every pin of the clock tree

set corner $::env(FLAT_CORNERS)
set limits $::env(SLEW_LIMITS)
source [file join [file dirname [info script]] read_hierarchy.tcl]

# Collect the clock network, from tree buffers and gates to the register and macro clock pins
set worst {}
set count {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict incr count $name
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
      puts [format "slew: over %s %s %.2f %s" $corner $name $slew [get_full_name $pin]]
    }
  }
}

# Worst pin of each clock
dict for {name entry} $worst {
  puts [format "slew: worst %s %s %.2f %d %s" $corner $name [lindex $entry 0] [dict get $count $name] [lindex $entry 1]]
}
puts "slew: done"
