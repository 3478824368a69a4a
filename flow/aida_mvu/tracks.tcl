# M7 tracks for the ports that run straight over the partitions

# M7 tracks across the die, leaving out those under the grid's M7 straps (pitch 10.8 um, offset 2.16 um)
proc top_m7_tracks {} {
  global west_strip
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set pitch 0.064
  set offset 0.016
  set tracks {}
  for {set x [expr {$offset + ceil(($west_strip + 2.0 - $offset) / $pitch) * $pitch}]} {$x < $die_width - 2.0} {set x [expr {$x + $pitch}]} {
    set phase [expr {fmod($x - 2.16, 10.8)}]
    if {$phase < -0.25 || $phase > 1.632 + 0.25} {
      lappend tracks $x
    }
  }
  return $tracks
}
