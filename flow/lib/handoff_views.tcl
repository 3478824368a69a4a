# Timing view and abstract of the top for the hand-off, one corner a session, around the partitions' own views
# of that corner (of the revision that FLOW_PARTITION_DIR holds: a folder with LEVEL/final/ of each partition)

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set tag [string toupper $corner]
set out_dir $::env(FLOW_VIEW_OUT)
set partition_dir $::env(FLOW_PARTITION_DIR)
file mkdir $out_dir

# Only this corner's libraries are read, as for the partitions' views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach block $partitions {
  read_lef $partition_dir/$block/final/$block.lef
}
foreach file [flow_corner_libs $tag] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach block $partitions {
  read_liberty $partition_dir/$block/final/${block}_$corner.lib
}
read_db $build_dir/layout/8_final.odb
flow_hook views

# The constraints without the driving cells, which would count into every arc of the view
set source [open $::env(FLOW_SDC)]
set views_sdc [open $out_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
set ::clock_tree_built 1
read_sdc $out_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
flow_set_rc
read_spef $build_dir/final/$level.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  puts "views: wrote $out_dir/$level.lef"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
puts "views: wrote $out_dir/${level}_$corner.lib"
