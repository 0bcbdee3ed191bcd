# Cells on the slices' ports are placed before global placement and stay fixed. Each output gets
# a buffer at its pin, because the slice's drivers are sized for a short stub and took 250 to
# 340 ps into the wire up to the first buffer that repair put on it. The registers that drive
# the credits stand at their pins, and those of the lookup inputs and of the row input's valid
# and kind part of the way toward the lookup pins; the row input's data come from the fill and
# the router and keep a placed register between, so they are left to the placer. The top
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
    lappend outputs [list [$term getNet] $pin_x $pin]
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

# The copies of a port's hot flag each gate one share of its output row, and stand with the
# registers of that share. Left to the placer, they followed the response bus to the merge.
set hot_targets {}
foreach target $register_targets {
  lassign $target inst target_x
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_port\[(\d)\]\.u_port\.ro_data_q\[(\d+)\]} $name -> port bit] && $bit < 512 } {
    lappend share_places($port,[expr { $bit / 64 }]) $target_x
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_port\[(\d)\]\.u_port\.ro_hot_q\[(\d)\]} $name -> port copy]
       && [info exists share_places($port,$copy)] } {
    set total 0.0
    foreach x $share_places($port,$copy) {
      set total [expr { $total + $x }]
    }
    lappend hot_targets [list $inst [expr { $total / [llength $share_places($port,$copy)] }]]
  }
}

# SLICE INPUTS AND THEIR REGISTERS
# A register is taken when it drives a lookup input, the row input's valid or kind, or a credit
# of one slice, directly or through one gate.
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

# The lookup registers, and the row input's valid and kind registers, stand up to
# LOOKUP_REGISTER_REACH toward the pooling unit's lookup pins, since the slice's lookup inputs
# leave the top about 350 ps and the dispatch from the lookup window only what its selection
# leaves of the cycle.
set lookup_reach $::env(LOOKUP_REGISTER_REACH)
set lookup_total 0.0
set lookup_pins 0
foreach bterm [$block getBTerms] {
  if { [string match pu_lk_* [$bterm getName]] } {
    set lookup_total [expr { $lookup_total + [[$bterm getBBox] xCenter] / double($dbu) }]
    incr lookup_pins
  }
}
if { $lookup_pins == 0 } {
  utl::error FLW 43 "No pu_lk_* ports found."
}
set lookup_x [expr { $lookup_total / $lookup_pins }]

set input_targets {}
foreach slice $slices {
  foreach term [$slice getITerms] {
    set pin [[$term getMTerm] getName]
    if { ![$term isInputSignal] || [$term getNet] eq "NULL" || ![regexp {^(lk_|ri_valid|ri_kind|ro_rsp_credit|ro_wb_credit|rq_credit)} $pin] } {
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
      set pin_x [expr { [[$term getBBox] xCenter] / double($dbu) }]
      if { [regexp {^(lk_|ri_valid|ri_kind)} $pin] } {
        set reach [expr { max(-$lookup_reach, min($lookup_reach, $lookup_x - $pin_x)) }]
        set pin_x [expr { $pin_x + $reach }]
      }
      lappend input_targets [list $driver $pin_x]
    }
  }
}

# PORT BUFFERS
# The flow sources this file inside a procedure, so the tables that the procedures below share
# are global.
set slice_south [expr { [[[lindex $slices 0] getBBox] yMin] / double($dbu) }]
set buffer_targets {}
set index 0
# A scan output runs on to the engine's edge, and repair leaves the net of a dont-touch driver
# unbuffered, so only the buffers of the other outputs are kept from repair.
foreach output $outputs {
  lassign $output net pin_x pin
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $pin_x $slice_south] \
    -buffer_name slice_port_buffer_$index -net_name slice_port_net_$index]
  if { ![string match scan_out* $pin] } {
    set_dont_touch $buffer
  }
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
source $::env(ETE_ROOT)/flow/fixed_sites.tcl
fixed_sites_init $strip_rows

# The buffers and the input registers take the rows just under the slices, the output registers
# a band across the strip.
place_fixed [concat $buffer_targets $input_targets] [rows_near $strip_rows $slice_south $rows_used]
set band_middle [expr { $slice_south - $share * ($slice_south - $strip_south) }]
place_fixed [concat $register_targets $hot_targets] [rows_near $strip_rows $band_middle $rows_used]
utl::info FLW 42 "Placed [llength $buffer_targets] buffers at slice outputs, [llength $input_targets] registers\
  at slice inputs and [expr { [llength $register_targets] + [llength $hot_targets] }] registers in a band\
  [format %.1f $band_middle] um up."
