# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT first, then LVT, then the macros
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar the kit flow's smallest cells, latches and falling-edge flops.
# DFFHQx4 has no scan twin with a true output, and scan flops are swapped in only after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# Name the sources and the blocks left to their own runs
set read_options [list -top $top]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $block
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# Keep every register under its own name and polarity.
# Per-lane copies of port flops and the row-slot valid bits are equal from reset, and the row-mask change needs them apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Count port delays from the registers' clock edge, as sign-off counts them from the mean clock arrival.
# The default estimate adds the clock tree's depth to inputs and takes it from outputs.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Write the netlist and a copy of its constraints
write_netlist $out_dir/$top.v
file copy -force $sdc_file $out_dir/$top.sdc

# Report timing and area
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Count cells by kind
set counts [dict create cells 0 logic_cells 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0 rvt_cells 0 lvt_cells 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_L $master]} {
    dict incr counts lvt_cells
  } else {
    dict incr counts rvt_cells
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
    continue
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
    continue
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  dict incr counts logic_cells
}

set report [open $out_dir/cells.rpt w]
puts $report "level $top"
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report "area_um2 [format %.1f $area]"
close $report
puts "synth: $top [dict get $counts cells] cells, [dict get $counts flops] flops, area [format %.1f $area] um2"
