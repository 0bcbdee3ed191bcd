# Map of the free sites in a set of rows, and placement of cells at the free sites nearest their
# targets. The cells placed here are FIRM, so that the placers leave them where they stand.

proc mark_used { row_name first count } {
  global used
  for { set site $first } { $site < $first + $count } { incr site } {
    set used($row_name,$site) 1
  }
}

# FREE SITES
# Fixed cells (taps, macros and earlier FIRM cells) take their sites. Cells that global
# placement will move again take none.
proc fixed_sites_init { rows } {
  global row_west row_sites site_width dbu used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array unset used
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach row $rows {
    set box [$row getBBox]
    set row_name [$row getName]
    set row_west($row_name) [$box xMin]
    set row_sites($row_name) [expr { ([$box xMax] - [$box xMin]) / $site_width }]
  }

  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [$inst isFixed] == 0 } {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
        set row_name [$row getName]
        set first [expr { max(0, ([$box xMin] - $row_west($row_name)) / $site_width) }]
        set last [expr { min($row_sites($row_name), ([$box xMax] - $row_west($row_name) + $site_width - 1) / $site_width) }]
        mark_used $row_name $first [expr { $last - $first }]
      }
    }
  }
}

proc free_run { row_name first count } {
  global used row_sites
  if { $first < 0 || $first + $count > $row_sites($row_name) } {
    return 0
  }
  for { set site $first } { $site < $first + $count } { incr site } {
    if { [info exists used($row_name,$site)] } {
      return 0
    }
  }
  return 1
}

# PLACEMENT
# Each cell goes to the free place closest to its target in the given rows, where a step across
# rows costs as much as a step along them. The rows come as {distance row}, nearest first.
proc place_fixed { targets rows } {
  global row_west row_sites dbu site_width
  foreach target [lsort -real -index 1 $targets] {
    lassign $target inst target_x
    set width [expr { [[$inst getMaster] getWidth] / $site_width }]
    set best {}
    set best_cost 1e9
    foreach entry $rows {
      lassign $entry row_cost row
      set row_name [$row getName]
      if { $row_cost >= $best_cost } {
        break
      }
      set centre [expr { round(($target_x * $dbu - $row_west($row_name)) / $site_width - $width / 2.0) }]
      for { set step 0 } { $step < $row_sites($row_name) } { incr step } {
        set step_cost [expr { $row_cost + $step * $site_width / double($dbu) }]
        if { $step_cost >= $best_cost } {
          break
        }
        foreach site [list [expr { $centre - $step }] [expr { $centre + $step }]] {
          if { [free_run $row_name $site $width] } {
            set best [list $row $site]
            set best_cost $step_cost
            break
          }
        }
      }
    }
    if { $best eq {} } {
      utl::error FLW 41 "No free place for [$inst getName]."
    }
    lassign $best row site
    mark_used [$row getName] $site $width
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { $row_west([$row getName]) + $site * $site_width }] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

proc rows_near { rows height count } {
  global dbu
  set near {}
  foreach row $rows {
    lappend near [list [expr { abs([[$row getBBox] yMin] / double($dbu) - $height) }] $row]
  }
  return [lrange [lsort -real -index 0 $near] 0 [expr { $count - 1 }]]
}
