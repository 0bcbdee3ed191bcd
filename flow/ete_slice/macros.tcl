set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_north [expr { [$core yMax] / double($dbu) }]
set core_width [expr { $core_east - $core_west }]

proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# The sketch memories' M4 obstruction stops 0.1 um short of their pin edge, and their supply
# bars end 0.048 um from it. The router's vias and patches in that gap break spacing or not
# depending on where the M3 and M5 tracks cross the pins: one offset left about a hundred faults
# at a single memory. Every sketch memory therefore stands at the offset of those that routed
# clean, 0.270 um past a multiple of 0.432 um, the common pitch of sites and M3 and M5 tracks.
proc track_phase { x low high width } {
  set period 0.432
  set phase 0.270
  set x [expr { $phase + round(($x - $phase) / $period) * $period }]
  if { $x < $low - 1e-6 } {
    set x [expr { $x + $period }]
  }
  if { $x + $width > $high + 1e-6 } {
    set x [expr { $x - $period }]
  }
  return $x
}

set hot [macros_of fakeram_256x128]
set slot [macros_of fakeram7_128x64]
set sketch [macros_of fakeregfile_128x64]
if { [llength $hot] != 8 || [llength $slot] != 4 || [llength $sketch] != 8 } {
  utl::error FLW 3 "Expected 8 hot-store, 4 slot-map and 8 sketch macros, found [llength $hot], [llength $slot] and [llength $sketch]."
}

# Every memory has its pins on its west edge in R0, so MY turns them east. A pair is an MY
# memory and an R0 memory facing each other across a channel, and neighbouring pairs stand back
# to back 2.16 um apart, which leaves no rows between them. The outer memories are flush with
# the core, to leave no narrow rows at the edge.
set row_height 0.270
set site_width 0.054
set back_gap 2.16

# Every memory pin is an M4 stub that lies on an M4 track only when the memory stands at a
# whole number of M4 pitches from the die's origin. Off that grid the router finds no access
# to any memory pin, so the memories' heights are snapped to it rather than to the rows.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set pin_pitch [expr { [lindex [$m4_grid getGridPatternY 0] 2] / double($dbu) }]

# HOT STORE
# Two banks of four, bank 0 above the south band. The lanes sit in the two channels between
# the memories of each pair, beside the pins that they read and write.
set hot_width 16.720
set hot_height 84.000
set south_band 32.400
set lane_channel [expr { ($core_width - 4 * $hot_width - $back_gap) / 2 }]
set columns [list \
  [list $core_west MY] \
  [list [expr { $core_west + $hot_width + $lane_channel }] R0] \
  [list [expr { $core_west + 2 * $hot_width + $lane_channel + $back_gap }] MY] \
  [list [expr { $core_east - $hot_width }] R0]]
set hot_south [snap [expr { $core_south + $south_band }] $pin_pitch]

# Bank 1 stands ten M4 pitches above bank 0, since its lowest pins lie one pitch from its edge
# and broke spacing to bank 0's M4 obstruction when the banks abutted.
set bank_gap [expr { 10 * $pin_pitch }]
foreach name $hot index {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr { $index % 4 }]] x orientation
  set y [expr { $hot_south + ($index / 4) * ($hot_height + $bank_gap) }]
  place_macro -macro_name $name -location [list [snap $x $site_width] $y] -orientation $orientation -exact
}
set hot_north [expr { $hot_south + 2 * $hot_height + $bank_gap }]

# SKETCH
# One pair for each of the four counter rows, along the north edge.
set sketch_width 8.360
set sketch_height 33.600
set sketch_channel [expr { ($core_width - 8 * $sketch_width - 3 * $back_gap) / 4 }]
set sketch_south [snap [expr { $core_north - $sketch_height }] $pin_pitch]
foreach name $sketch index {0 1 2 3 4 5 6 7} {
  set pair_west [expr { $core_west + ($index / 2) * (2 * $sketch_width + $sketch_channel + $back_gap) }]
  if { $index % 2 == 0 } {
    set x $pair_west
    set orientation MY
  } else {
    set x [expr { $pair_west + $sketch_width + $sketch_channel }]
    set orientation R0
  }
  set x [track_phase $x $core_west $core_east $sketch_width]
  place_macro -macro_name $name -location [list $x $sketch_south] -orientation $orientation -exact
}

# SLOT MAP
# The four ways over the hot-store columns, midway between the hot store and the sketch, so
# that the lookup compare sits between the ways and the hot-store address.
set slot_height 21.600
set slot_south [snap [expr { ($hot_north + $sketch_south - $slot_height) / 2 }] $pin_pitch]
foreach name $slot index {0 1 2 3} {
  lassign [lindex $columns $index] x orientation
  place_macro -macro_name $name -location [list [snap $x $site_width] $slot_south] -orientation $orientation -exact
}

# PROMOTION COMPARE
# A strip under the sketch memories is kept nearly free, so that the revision B margin compare
# finds room beside the sketch estimate. The blockage is soft, because the fixed tap cells stand
# in it, and a soft blockage with a density limit can't be written to DEF.
set compare_south [snap [expr { $sketch_south - 10.0 }] $row_height]
set blockage [odb::dbBlockage_create $block \
  [expr { round(($core_west + $core_width / 4) * $dbu) }] [expr { round($compare_south * $dbu) }] \
  [expr { round(($core_east - $core_width / 4) * $dbu) }] [expr { round($sketch_south * $dbu) }]]
$blockage setSoft
