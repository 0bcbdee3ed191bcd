# Places ports in the given order along the south edge from x_start to x_end (um), alternating
# between the vertical layers given. A bus is taken least significant bit first, and NAME[A:B]
# takes bits A to B of it.
proc place_pin_row { buses x_start x_end layers } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  set ports {}
  foreach bus $buses {
    set low 0
    set high -1
    regexp {^(\w+)\[(\d+):(\d+)\]$} $bus -> bus low high
    set bits {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if { $name eq $bus } {
        lappend bits [list -1 $name]
      } elseif { [regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index] } {
        if { $high < 0 || ($index >= $low && $index <= $high) } {
          lappend bits [list $index $name]
        }
      }
    }
    if { $bits eq {} } {
      utl::error FLW 1 "No port matches $bus."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }

  set count [llength $ports]
  set pitch [expr { ($x_end - $x_start) / double($count) }]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set track_start [expr { [lindex [$grid getGridPatternX 0] 0] / double($dbu) }]
    set track_pitch [expr { [lindex [$grid getGridPatternX 0] 2] / double($dbu) }]
    set x [expr { $x_start + ($index + 0.5) * $pitch }]
    set x [expr { $track_start + round(($x - $track_start) / $track_pitch) * $track_pitch }]
    set width [expr { [$layer getWidth] / double($dbu) }]
    place_pin -pin_name $port -layer $layer_name -location [list $x 0] -pin_size [list $width 0.4] \
      -force_to_die_boundary
    incr index
  }
  return $count
}
