# Failing endpoints of every clock group

source [file join [file dirname [info script]] read_hierarchy.tcl]

# List each endpoint under the slack limit once, for each check that ENDPOINT_CHECKS names (corner and delay)
set out [open $::env(ENDPOINT_OUT) w]
foreach {corner delay} $::env(ENDPOINT_CHECKS) {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 500000 -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK)]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out [format "%s %s %s %.2f %s %s" $corner $delay $name [get_property $path slack] $start $end]
    }
    puts "endpoints: $corner $delay $name [llength $paths]"
  }
}
close $out
