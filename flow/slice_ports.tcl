# Cells on the slices' ports are placed before global placement and stay fixed. Each output gets
# a buffer at its pin, because the slice's drivers are sized for a short stub and took 250 to
# 340 ps into the wire up to the first buffer that repair put on it. The registers that drive
# the lookup inputs and the credits stand at their pins, since the slice's input budget leaves
# the top 200 ps; the row inputs come from the fill, far to the east, and keep a placed
# register between, so they are left to the placer. The top
# registers that take slice outputs stand part of the way from their pin toward the mean place
# of the same pin on the four slices, where the response merge and the fetch join the four
# copies of each bit, and as far down toward the south edge, where the merge's output registers
# stand by their ports. Left to the placer, these registers stood beside the merge, and the wire
# from the pin took the whole cycle. Registers with wide fanout are left to the placer.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set share $::env(PORT_REGISTER_SHARE)
set rows_used $::env(PORT_REGISTER_ROWS)
set port_buffer $::env(PORT_BUFFER_CELL)
set fanout_limit 16

proc is_register { inst } {
  return [regexp {^(SDFH|DFFH|DFFL|SDFL)} [[$inst getMaster] getName]]
}

proc input_sinks { net skip } {
  set sinks {}
  foreach term [$net getITerms] {
    if { [$term getInst] ne $skip && [$term isInputSignal] } {
      lappend sinks $term
    }
  }
  return $sinks
}

proc output_fanout { inst } {
  set count 0
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
      incr count [llength [input_sinks [$term getNet] $inst]]
    }
  }
  return $count
}

# SLICE OUTPUTS AND THEIR REGISTERS
# A register is taken when a slice output reaches its data pin directly or through one gate.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ete_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 40 "Expected 4 slices, found [llength $slices]."
}

set outputs {}
foreach slice $slices {
  foreach term [$slice getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } {
      continue
    }
    set pin [[$term getMTerm] getName]
    set pin_x [expr { [[$term getBBox] xCenter] / double($dbu) }]
    lappend outputs [list [$term getNet] $pin_x]
    if { [string match scan_out* $pin] } {
      continue
    }
    lappend pin_places($pin) $pin_x
    foreach sink [input_sinks [$term getNet] $slice] {
      set inst [$sink getInst]
      if { [is_register $inst] } {
        if { [output_fanout $inst] <= $fanout_limit } {
          lappend taken([$inst getName]) [list $pin $pin_x]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          foreach next [input_sinks [$output getNet] $inst] {
            set register [$next getInst]
            if { [is_register $register] && [output_fanout $register] <= $fanout_limit } {
              lappend taken([$register getName]) [list $pin $pin_x]
            }
          }
        }
      }
    }
  }
}

foreach pin [array names pin_places] {
  set total 0.0
  foreach x $pin_places($pin) {
    set total [expr { $total + $x }]
  }
  set pin_mean($pin) [expr { $total / [llength $pin_places($pin)] }]
}

set register_targets {}
foreach name [array names taken] {
  set total 0.0
  foreach place $taken($name) {
    lassign $place pin pin_x
    set total [expr { $total + $pin_x + $share * ($pin_mean($pin) - $pin_x) }]
  }
  lappend register_targets [list [$block findInst $name] [expr { $total / [llength $taken($name)] }]]
}

# SLICE INPUTS AND THEIR REGISTERS
# A register is taken when it drives a lookup input or a credit of one slice, directly or
# through one gate.
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

set input_targets {}
foreach slice $slices {
  foreach term [$slice getITerms] {
    set pin [[$term getMTerm] getName]
    if { ![$term isInputSignal] || [$term getNet] eq "NULL" || ![regexp {^(lk_|ro_rsp_credit|ro_wb_credit|rq_credit)} $pin] } {
      continue
    }
    set driver [driver_of [$term getNet]]
    if { $driver eq "NULL" } {
      continue
    }
    if { ![is_register $driver] } {
      set sources {}
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set source [driver_of [$input getNet]]
          if { $source ne "NULL" && [is_register $source] } {
            lappend sources $source
          }
        }
      }
      if { [llength $sources] != 1 } {
        continue
      }
      set driver [lindex $sources 0]
    }
    set loads {}
    foreach load [[$term getNet] getITerms] {
      set load_inst [$load getInst]
      if { [$load isInputSignal] && [[$load_inst getMaster] getName] eq "ete_slice" && $load_inst ni $loads } {
        lappend loads $load_inst
      }
    }
    if { [llength $loads] == 1 && ![info exists taken([$driver getName])] } {
      lappend input_targets [list $driver [expr { [[$term getBBox] xCenter] / double($dbu) }]]
    }
  }
}

# PORT BUFFERS
# The flow sources this file inside a procedure, so the tables that the procedures below share
# are global.
set slice_south [expr { [[[lindex $slices 0] getBBox] yMin] / double($dbu) }]
set buffer_targets {}
set index 0
foreach output $outputs {
  lassign $output net pin_x
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $pin_x $slice_south] \
    -buffer_name slice_port_buffer_$index -net_name slice_port_net_$index]
  set_dont_touch $buffer
  lappend buffer_targets [list [$block findInst [get_full_name $buffer]] $pin_x]
  incr index
}

# FREE SITES IN THE STRIP
set strip_south [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set strip_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] <= [expr { round($slice_south * $dbu) }] } {
    lappend strip_rows $row
  }
}
set ::site_width [[[lindex $strip_rows 0] getSite] getWidth]
set site_width $::site_width
foreach row $strip_rows {
  set box [$row getBBox]
  set row_name [$row getName]
  set ::row_west($row_name) [$box xMin]
  set ::row_sites($row_name) [expr { ([$box xMax] - [$box xMin]) / $site_width }]
}

proc mark_used { row_name first count } {
  global used
  for { set site $first } { $site < $first + $count } { incr site } {
    set used($row_name,$site) 1
  }
}

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [$inst isFixed] == 0 } {
    continue
  }
  set box [$inst getBBox]
  foreach row $strip_rows {
    set row_box [$row getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      set row_name [$row getName]
      set first [expr { max(0, ([$box xMin] - $::row_west($row_name)) / $site_width) }]
      set last [expr { min($::row_sites($row_name), ([$box xMax] - $::row_west($row_name) + $site_width - 1) / $site_width) }]
      mark_used $row_name $first [expr { $last - $first }]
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

# The buffers and the input registers take the rows just under the slices, the output registers
# a band across the strip.
place_fixed [concat $buffer_targets $input_targets] [rows_near $strip_rows $slice_south $rows_used]
set band_middle [expr { $slice_south - $share * ($slice_south - $strip_south) }]
place_fixed $register_targets [rows_near $strip_rows $band_middle $rows_used]
utl::info FLW 42 "Placed [llength $buffer_targets] buffers at slice outputs, [llength $input_targets] registers\
  at slice inputs and [llength $register_targets] registers in a band [format %.1f $band_middle] um up."
