# Settings of every level, 1.2 GHz grade

# Keep the repair to port delays as the constraints give them, since the budgets are absolute figures that the
# layout tool would otherwise lengthen with the period of a missed clock (read by the grade's timing hook)
set port_growth 0

# Give the scan enable's setup the shift cycle in the flow alone. Functional mode holds it low by case analysis and
# shift mode times it at 10 ns, so no sign-off check times it against clk_core; the flow frees it only for hold repair
# of the shift paths, and setup repair then built a repeater tree on it at the functional period (3,221 more cells in
# release 1.3's front end). Twelve clk_core cycles are 10 ns; the hold check stays on the launching edge.
set shift_cycles 12
set shift_enable_ports {scan_en}
if {![llength [info procs flow_read_sdc_shared]]} {
  rename flow_read_sdc flow_read_sdc_shared
}
proc flow_read_sdc {clocked} {
  flow_read_sdc_shared $clocked
  set ports [get_ports $::shift_enable_ports]
  set_multicycle_path -setup $::shift_cycles -from $ports
  set_multicycle_path -hold [expr {$::shift_cycles - 1}] -from $ports
}

# Move every signal pin of the level to its place in release 1.3, as the file of pins lists it, so that the grade
# drops into the same slot. The 1.1 GHz grade's pin placer works from the netlist, and placed 562 of the front
# end's and 496 of the top's pins elsewhere for the grade's netlists.
proc grade_keep_pins {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set listed [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name in $path is no port of the level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict set listed $name 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "pins: port [$bterm getName] is not in $path"
    }
  }
  puts "pins: [dict size $listed] pins at their places in $path"
}

# Cells stood beside their points, shared with the 1.1 GHz grade
source $::env(FLOW_BASE)/flow/lib/stand.tcl

