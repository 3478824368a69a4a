# Front-end placement regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep the first register behind each lane's store-row ports, and its valid bit, next to those ports on the south
# edge, so that the port budget, which leaves the front end 300 ps, covers only the short hop from the pin. The row buffer behind
# them has the whole next cycle to reach the store unit.
set port_band_height [expr {round(6.0 * $dbu)}]
set port_band_margin [expr {round(2.0 * $dbu)}]
set core_box [$block getCoreArea]
set lane_bits 64
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set low inf
  set high -inf
  set pins {}
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    lappend pins st_data\[$bit\]
  }
  lappend pins st_valid\[$lane\]
  foreach pin $pins {
    set box [[$block findBTerm $pin] getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set region [odb::dbRegion_create $block st_lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$low - $port_band_margin}] [$core_box yMin] [expr {$high + $port_band_margin}] \
    [expr {[$core_box yMin] + $port_band_height}]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_mem\.u_lsu\.u_store\.st_data_q\[(\d+)\]} $name -> bit] && $bit / $lane_bits == $lane} {
      $region addInst $inst
      incr count
    }
    if {[regexp {^u_mem\.u_lsu\.u_store\.st_valid_q\[(\d+)\]} $name -> bit] && $bit == $lane} {
      $region addInst $inst
      incr count
    }
  }
  if {$count != $lane_bits + 1} {
    error "place: $count store-row and valid registers for lane $lane, expected [expr {$lane_bits + 1}]"
  }
  puts [format "place: lane %d store-row registers between x %.2f and %.2f um" $lane \
    [expr {($low - $port_band_margin) / double($dbu)}] [expr {($high + $port_band_margin) / double($dbu)}]]
}

# Stand the port buffers beside their pins
source $flow_root/flow/lib/stand.tcl
flow_stand_port_buffers $macro_halo

# Stand each AXI4 output's register, and the inverter or buffer behind it, beside the port buffer. The top leaves the
# front end less of the cycle on these outputs than the front end's own budget does, and the read data registers,
# left to the placer, stood 50 to 130 um in from their pins, which cost the top's axi_rdata 18 ps. The wire then
# lies ahead of the register, which has the whole cycle.
proc fe_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set cells {}
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffer [fe_driver_inst [$bterm getNet]]
  if {$buffer eq "" || ![string match port_buffer_* [$buffer getName]]} {
    continue
  }
  lassign [$buffer getLocation] x y
  set net [[$buffer findITerm A] getNet]
  set chain {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set inst [fe_driver_inst $net]
    if {$inst eq "" || [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      break
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend cells {*}$chain $inst $x $y
      break
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      break
    }
    lappend chain $inst $x $y
    set net [[$inst findITerm A] getNet]
  }
}
set farthest [flow_stand_cells $macro_halo $cells]
puts [format "place: %d AXI4 output registers and their inverters beside their port buffers, the farthest %.2f um away" \
  [expr {[llength $cells] / 3}] $farthest]
