set part $::env(ETE_PART)
if { $part ni {cells final} } {
  error "ETE_PART must be cells or final, not $part"
}
if { ![file exists $::env(ETE_DB)] } {
  error "no database $::env(ETE_DB)"
}

if { $part eq "final" } {
  foreach lib $::env(ETE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ETE_DB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(ETE_OUT).part w]
puts $out "database $::env(ETE_DB)"

# CELLS OF ONE STAGE
# Fill, tap and decap cells are left out, as in the placed count.
proc counted { master } {
  return [expr { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} }]
}

if { $part eq "cells" } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [counted $master] } {
      puts $out "cell [$inst getName] [$master getName] [$master getType]"
    }
  }
  puts $out "end"
  close $out
  file rename -force $::env(ETE_OUT).part $::env(ETE_OUT)
  exit
}

# ROUTED DESIGN
# The final stage is timed as the flow timed it for hold repair: its own constraints, with scan
# enable free, the built tree and the extracted parasitics, here at the fast corner.
set ::env(ETE_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(ETE_SDC)
set_propagated_clock [all_clocks]
if { ![file exists $::env(ETE_SPEF)] } {
  error "no parasitics $::env(ETE_SPEF)"
}
read_spef $::env(ETE_SPEF)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![counted $master] } {
    continue
  }
  set box [$inst getBBox]
  set area [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
  puts $out [format "inst %s %s %.3f %.3f %.4f" [$inst getName] [$master getName] \
    [expr { [$box xCenter] / $units }] [expr { [$box yCenter] / $units }] $area]
}

# Nets with every pin, as instance/terminal:direction, a port as /name:direction, and the routed
# length of the net.
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} } {
    continue
  }
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]:[string index [$term getIoType] 0]"
  }
  foreach term [$net getBTerms] {
    lappend pins "/[$term getName]:[string index [$term getIoType] 0]"
  }
  set wire [$net getWire]
  set length [expr { $wire eq "NULL" ? 0.0 : [$wire getLength] / $units }]
  puts $out [format "net %s %s %.2f %s" [$net getName] [$net getSigType] $length [join $pins " "]]
}

# DELAY OF BUFFERS AND INVERTERS
# The mean of the rise and fall delays from input to output at the fast corner, from the
# earliest arrivals. A cell whose input has no arrival (a constant or unclocked net) gets none.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
    continue
  }
  set name [$inst getName]
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if { $input eq "" || $output eq "" } {
    continue
  }
  set inverting [string match *INV* $master]
  set delays {}
  foreach {edge_in edge_out} [expr { $inverting ? {rise fall fall rise} : {rise rise fall fall} }] {
    set arrival_in [get_property $input arrival_min_$edge_in]
    set arrival_out [get_property $output arrival_min_$edge_out]
    if { [string is double -strict $arrival_in] && [string is double -strict $arrival_out]
         && abs($arrival_in) < 1e6 && abs($arrival_out) < 1e6 } {
      lappend delays [expr { $arrival_out - $arrival_in }]
    }
  }
  if { [llength $delays] == 2 } {
    puts $out [format "delay %s %.2f" $name [expr { ([lindex $delays 0] + [lindex $delays 1]) / 2.0 }]]
  }
}

# CLOCK ARRIVAL AT REGISTERS AND MEMORIES
# The earliest rising arrival at each clock pin, at the fast corner, for the skew of hold paths.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set pin_name [[$term getMTerm] getName]
    if { $pin_name ni {CLK clk wclk rclk} || [$term getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if { $pin eq "" } {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      puts $out [format "clock %s %s %.2f" [$inst getName] $pin_name $arrival]
    }
  }
}
# HOLD SLACK BELOW HOLD BUFFERS
# The fast corner's hold slack at each pin that a hold buffer drives, other than another one.
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach term [$net getITerms] {
    set load [$term getInst]
    if { [$term isInputSignal] && ![regexp {^hold[0-9]+$} [$load getName]] } {
      set pin [get_pins -quiet [$load getName]/[[$term getMTerm] getName]]
      if { $pin ne "" } {
        set slack [get_property $pin slack_min]
        if { [string is double -strict $slack] && abs($slack) < 1e6 } {
          puts $out [format "slack %s/%s %.2f" [$load getName] [[$term getMTerm] getName] $slack]
        }
      }
    }
  }
}
puts $out "end"
close $out
file rename -force $::env(ETE_OUT).part $::env(ETE_OUT)
