# Endpoint groups of the row-mask change

set revision $::env(ECO_REVISION)

# Slow corner for setup, fast corner for hold
set ::env(FLAT_CORNERS) {ss ff}
source [file join [file dirname [info script]] read_hierarchy.tcl]

# Find the drivers without parasitics that have loads
# The extractor skips nets with one pin, such as unused adder outputs and the base lane's unused mask ports, so only loaded nets count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "eco: unannotated $revision $unannotated [llength $loaded] [join $loaded ,]"

# Collect one pin of every instance whose name matches
proc group_pins {pattern pin_name} {
  set pins {}
  foreach cell [get_cells -quiet -regexp $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Setup slack that a group must keep, where a grade sets one; every other count is of negative slack
set floors {}
if {[info exists ::env(ECO_SETUP_FLOORS)]} {
  set floors $::env(ECO_SETUP_FLOORS)
}

# Worst slack and path count of each group
foreach {group pattern pin_name} $::env(ECO_GROUPS) {
  set pins [group_pins $pattern $pin_name]
  if {![llength $pins]} {
    puts "eco: group $revision $group none 0"
    continue
  }
  puts "eco: group $revision $group pins [llength $pins]"
  foreach {corner delay} {ss max ff min} {
    set paths [find_timing_paths -to $pins -corner $corner -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "eco: result $revision $group $corner $delay [llength $pins] 0 none"
      continue
    }
    set worst [lindex $paths 0]
    set floor 0.0
    if {$delay eq "max" && [dict exists $floors $group]} {
      set floor [dict get $floors $group]
    }
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < $floor} {
        incr failing
      }
    }
    set endpoint [get_property $worst endpoint]
    puts [format "eco: result %s %s %s %s %d %d %.2f %d %s %s" $revision $group $corner $delay [llength $pins] \
      [llength $paths] [get_property $worst slack] $failing \
      [get_full_name [get_property $worst startpoint]] [get_full_name $endpoint]]
    report_checks -to $endpoint -corner $corner -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
  }
}
puts "eco: done"
