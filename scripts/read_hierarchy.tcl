# Level and partitions read for timing

set level $::env(FLAT_LEVEL)
set lib_dir $::env(FLAT_LIB_DIR)

# Liberty views of each corner asked for
set corners $::env(FLAT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
puts "read: libraries read"

# Technology and cell abstracts, which the netlist reader needs
foreach file $::env(FLAT_LEFS) {
  read_lef $file
}

# Netlists of the level and of every partition inside it
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design -hier $level
puts "read: $level linked, [llength [get_cells -hierarchical *]] instances"

# Parasitics of the level, one file for every corner or one per corner, then of each placed copy of a partition
if {[info exists ::env(FLAT_CORNER_SPEFS)] && $::env(FLAT_CORNER_SPEFS) ne ""} {
  foreach {corner spef} $::env(FLAT_CORNER_SPEFS) {
    read_spef -corner $corner $spef
    puts "read: parasitics of corner $corner read"
  }
} elseif {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach {path spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $path $spef
  puts "read: parasitics of $path read"
}

# Constraints of the level, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM macros have a typical view only, so they take the same 10% derate as at their own level
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}
