# Timing view of a partition, one corner a session

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set tag [string toupper $corner]

# Only this corner's libraries are read, since a session with several gives every view the slow clock-to-output
flow_read_lefs
foreach file [flow_corner_libs $tag] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set view_stage $::env(FLOW_VIEW_STAGE)
read_db $build_dir/layout/$view_stage.odb
flow_hook views
puts "views: $level at $corner from $view_stage"

# Drop the driving cells, which would count into every arc of the view
set final_dir $build_dir/final
file mkdir $final_dir
set source [open $::env(FLOW_SDC)]
set views_sdc [open $final_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
set ::clock_tree_built 1
read_sdc $final_dir/views_$corner.sdc
set_propagated_clock [all_clocks]

flow_set_rc
if {$view_stage eq "8_final"} {
  read_spef $final_dir/$level.spef
} elseif {$view_stage eq "7_drt"} {
  flow_read_extracted $final_dir/views_$corner.spef
} elseif {$view_stage eq "6_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The abstract is written once, beside the slow view, with the mean clock arrival at the registers inside (in ps,
# from the clock pin), which the top's tree adds to the pin's arrival to place the partition's registers in time
if {$corner eq "ss"} {
  set latency_file [open $final_dir/${level}_latency.txt w]
  foreach clock [all_clocks] {
    puts $latency_file [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $latency_file
  write_abstract_lef -bloat_occupied_layers $final_dir/$level.lef
  puts "views: wrote $final_dir/$level.lef"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $final_dir/${level}_$corner.lib
puts "views: wrote $final_dir/${level}_$corner.lib"
