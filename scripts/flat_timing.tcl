# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)

# Slow corner for setup, fast corner for hold
set ::env(FLAT_CORNERS) {ss ff}
source [file join [file dirname [info script]] read_hierarchy.tcl]

# Worst and total negative slack per clock
proc clock_summary {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "flat: result $::mode $corner $delay $clock none 0.0 0"
    return
  }
  set worst [get_property [lindex $paths 0] slack]
  set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "flat: result %s %s %s %s %.4f %.4f %d" $::mode $corner $delay $clock $worst $total [llength $failing]]
  if {$worst < 0} {
    report_checks -path_group $clock -corner $corner -path_delay $delay -format full_clock_expanded -digits 3
  }
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  clock_summary $name ss max
  clock_summary $name ff min
}

# Worst paths through each partition's boundary
foreach {path spef} $::env(FLAT_BLOCK_SPEFS) {
  set pins [get_pins $path/*]
  foreach {corner delay} {ss max ff min} {
    set found [find_timing_paths -through $pins -corner $corner -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
      puts "flat: boundary $mode $corner $delay $path none"
      continue
    }
    set worst [lindex $found 0]
    puts [format "flat: boundary %s %s %s %s %.4f %s %s" $mode $corner $delay $path [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$corner eq "ss"} {
      report_checks -through $pins -corner $corner -path_delay $delay -format full_clock_expanded -digits 3
    }
  }
}
puts "flat: done"
