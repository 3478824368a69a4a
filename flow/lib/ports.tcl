# Port buffers

# Put a buffer between every switching signal port and its logic, since sign-off
# wants one at each port and synthesis leaves single-load ports on a gate
proc flow_buffer_ports {skip_patterns} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$bterm getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set iterms [$net getITerms]
    if {$skip || [llength $iterms] == 0 || [llength [$net getBTerms]] > 1} {
      continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      # Keep the buffer from synthesis through repair, which removes buffers it finds redundant
      [[lindex $iterms 0] getInst] setDoNotTouch 1
      continue
    }

    # Move the logic to an inner net behind the new buffer
    set inst [odb::dbInst_create $block $master port_buffer_$count]
    set inner [odb::dbNet_create $block port_net_$count]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    $inst setDoNotTouch 1
    incr count
  }
  puts "ports: $count port buffers added"
}
