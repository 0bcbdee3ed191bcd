source $::env(ETE_ROOT)/flow/post_cts.tcl

# MEMORY CLOCK BUFFERS
# Each memory clock buffer is moved along its row onto the nearest pair of M5 straps. Left at
# the memory's pin, at the end of a channel row, a copy of a large leaf buffer drew its current
# through several um of the 18 nm rails, and set the slice's worst static drop. The buffers keep
# their size: the smallest buffer of the tree clocked the memories some 30 ps after the
# registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc strap_boxes { block net_name } {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [$box getDY] > [$box getDX] } {
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Pair centres, each where a VDD strap and a VSS strap run side by side.
set pairs {}
set ground_straps [strap_boxes $block VSS]
foreach power [strap_boxes $block VDD] {
  lassign $power power_west power_east power_south power_north
  foreach ground $ground_straps {
    lassign $ground ground_west ground_east ground_south ground_north
    if { abs($ground_west - $power_west) < 0.5 * $dbu } {
      lappend pairs [list [expr { (min($power_west, $ground_west) + max($power_east, $ground_east)) / 2 }] \
        [expr { max($power_south, $ground_south) }] [expr { min($power_north, $ground_north) }]]
    }
  }
}

set moved 0
set taken {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_memory_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if { [$row_box yMin] <= [$box yMin] && [$box yMin] < [$row_box yMax]
         && [$row_box xMin] <= $center && $center <= [$row_box xMax] } {
      set row $candidate
      break
    }
  }
  if { $row eq "" } {
    continue
  }
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set best ""
  foreach pair $pairs {
    lassign $pair pair_x pair_south pair_north
    set x [expr { [$row_box xMin] + round(($pair_x - $width / 2.0 - [$row_box xMin]) / double($site)) * $site }]
    if { $pair_south > [$row_box yMin] || $pair_north < [$row_box yMax]
         || $x < [$row_box xMin] || $x + $width > [$row_box xMax]
         || [lsearch -exact $taken [list [$row_box yMin] $pair_x]] >= 0 } {
      continue
    }
    if { $best eq "" || abs($x + $width / 2 - $center) < abs($best + $width / 2 - $center) } {
      set best $x
      set best_pair $pair_x
    }
  }
  if { $best eq "" } {
    utl::warn FLW 70 "No M5 strap pair over the row of [$inst getName]; it stays in place."
    continue
  }
  lappend taken [list [$row_box yMin] $best_pair]
  $inst setLocation $best [$box yMin]
  $inst setPlacementStatus FIRM
  incr moved
}

# The buffers hold their places while the cells under them are legalized.
detailed_placement
foreach inst [$block getInsts] {
  if { [string match clkbuf_memory_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 71 "$moved memory clock buffers moved onto M5 strap pairs."
