source $::env(ETE_ROOT)/flow/clock_source.tcl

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

set row_height 0.270
set site_width 0.054

# SLICES
# Four slices in a row along the north edge, all in R0 so that one abstract serves them, with
# equal channels between them.
set slices [macros_of ete_slice]
if { [llength $slices] != 4 } {
  utl::error FLW 30 "Expected 4 slices, found [llength $slices]."
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
set slice_channel [expr { ($core_width - 4 * $slice_width) / 3 }]
if { $slice_channel > 10.0 || $slice_channel < 0.0 } {
  utl::error FLW 31 "The channels between slices would be [format %.2f $slice_channel] um."
}
set slice_south [snap [expr { $core_north - $slice_height }] $row_height]
foreach name $slices index {0 1 2 3} {
  set x [expr { $core_west + $index * ($slice_width + $slice_channel) }]
  place_macro -macro_name $name -location [list [snap $x $site_width] $slice_south] -orientation R0
}

# The channels between slices carry only wires to the north, so cells are kept out of them. The
# blockages are soft, because the rows' end caps in them are fixed.
set placed_slices [lsort -real -index 0 [lmap name $slices {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box xMax] [$box yMin]
}]]
foreach west_slice [lrange $placed_slices 0 end-1] east_slice [lrange $placed_slices 1 end] {
  set channel [odb::dbBlockage_create $block [lindex $west_slice 1] [lindex $west_slice 2] [lindex $east_slice 0] \
    [$core yMax]]
  $channel setSoft
}

# FIFO MEMORIES AND FETCH CONTEXT
# Along the south edge of the east half, under the fabric pins: the fill FIFO nearest the middle,
# then the write-back FIFO, then the fetch context beside the request pins. The row is centred in
# the east half, which leaves the middle of the strip to the merge and fill logic. Pins are on the
# west edge of every memory, so each pair faces a channel of its own, and the pairs stand back to
# back. The fill FIFO is written on fclk, the write-back FIFO on clk.
set fill {}
set writeback {}
foreach name [macros_of fakeregfile_64x64] {
  set source [clock_source [[[$block findInst $name] findITerm wclk] getNet]]
  if { $source eq "fclk" } {
    lappend fill $name
  } elseif { $source eq "clk" } {
    lappend writeback $name
  } else {
    utl::error FLW 32 "The write clock of $name comes from no clock port."
  }
}
set context [macros_of fakeram_256x64]
if { [llength $fill] != 8 || [llength $writeback] != 8 || [llength $context] != 2 } {
  utl::error FLW 33 "Expected 8 fill, 8 write-back and 2 context memories, found [llength $fill], [llength $writeback] and [llength $context]."
}

# Pairs face each other across a 10 um channel for their pins and logic, and stand back to back
# 2.16 um apart, which leaves no rows between them.
set memory_channel 10.0
set back_gap 2.16
set span [expr { 9 * $memory_channel + 8 * $back_gap }]
foreach name [concat $fill $writeback $context] {
  set span [expr { $span + [[[$block findInst $name] getMaster] getWidth] / double($dbu) }]
}
# Every memory pin is an M4 stub that the router reaches only when the memory stands a whole
# number of M4 pitches above the die's origin, and the pin edge breaks spacing at some offsets
# along the M3 and M5 tracks. Each memory therefore stands on the M4 grid, and 0.270 um past a
# multiple of 0.432 um, the common pitch of sites and M3 and M5 tracks, as the slice's do.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr { [lindex [$m4_grid getGridPatternY 0] 2] / double($dbu) }]
set memory_south [expr { ceil($core_south / $m4_pitch - 1e-6) * $m4_pitch }]

proc track_phase { x } {
  set period 0.432
  set phase 0.270
  return [expr { $phase + ceil(($x - $phase) / $period - 1e-6) * $period }]
}

set x [expr { $core_west + 0.75 * $core_width - $span / 2 }]
set index 0
foreach name [concat $fill $writeback $context] {
  set width [expr { [[[$block findInst $name] getMaster] getWidth] / double($dbu) }]
  set x [track_phase $x]
  if { $index % 2 == 0 } {
    place_macro -macro_name $name -location [list $x $memory_south] -orientation MY -exact
    set x [expr { $x + $width + $memory_channel }]
  } else {
    place_macro -macro_name $name -location [list $x $memory_south] -orientation R0 -exact
    set x [expr { $x + $width + $back_gap }]
  }
  incr index
}
if { $x - $back_gap > $core_east } {
  utl::error FLW 34 "The memories reach [format %.2f $x] um, past the core's east edge."
}
