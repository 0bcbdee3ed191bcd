set_thread_count $::env(ETE_THREADS)

set figures [open $::env(ETE_OUT).part w]
puts $figures "database $::env(ETE_DB)"

# CLOCK-PATH SLEW LIMITS
# Each set_max_transition -clock_path of the constraints is noted as the SDC is read, because the
# timer keeps the limit but offers no query for it.
set clock_path_limits {}
if { $::env(ETE_PART) eq "clock" } {
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition { args } {
    if { [lsearch -exact $args -clock_path] >= 0 } {
      set positional {}
      foreach word $args {
        if { ![string match -* $word] } {
          lappend positional $word
        }
      }
      set value [lindex $positional 0]
      set clocks [lmap object [concat {*}[lrange $positional 1 end]] { get_name $object }]
      lappend ::clock_path_limits [list $value $clocks]
    }
    sdc_set_max_transition {*}$args
  }

  foreach lib $::env(ETE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ETE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / $::units }]
}

if { $::env(ETE_PART) eq "layout" } {

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $figures [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
  puts $figures [format "core_um %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]

  # CELLS BY THRESHOLD
  # Fill, decap and tap cells carry no logic and are left out of the counts and the area.
  array set count { LVT 0 RVT 0 SLVT 0 other 0 physical 0 }
  set logic_area 0.0
  set macro_area 0.0
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      if { $name eq "ete_slice" } {
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
      }
      continue
    }
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      incr count(physical)
      continue
    }
    set logic_area [expr { $logic_area + $area }]
    if { [string match *_ASAP7_75t_SL $name] } {
      incr count(SLVT)
    } elseif { [string match *_ASAP7_75t_L $name] } {
      incr count(LVT)
    } elseif { [string match *_ASAP7_75t_R $name] } {
      incr count(RVT)
    } else {
      incr count(other)
    }
  }
  foreach flavour { LVT RVT SLVT other physical } {
    puts $figures "cells $flavour $count($flavour)"
  }
  puts $figures [format "logic_area_um2 %.1f" $logic_area]
  puts $figures [format "macro_area_um2 %.1f" $macro_area]
  foreach slice [lsort -real -index 1 $slices] {
    puts $figures [format "slice %s %.3f %.3f %.3f %.3f %s" {*}$slice]
  }

  # SCAN CHAINS
  # A chain is followed from its scan_in port through buffers and inverters to each next SI pin.
  # At the top a chain may pass through a slice, and goes on from the slice's scan_out pin of the
  # same number.
  proc output_net { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  proc next_links { net } {
    set found {}
    set queue [list $net]
    set seen {}
    while { [llength $queue] > 0 } {
      set current [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if { $current eq "NULL" || [dict exists $seen $current] } {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDF* $master] && $pin eq "SI" } {
          lappend found [list flop $inst]
        } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
          lappend found [list block $inst $pin]
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          lappend queue [output_net $inst]
        }
      }
    }
    return $found
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  set chained {}
  set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr { [string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue] }
  }]]
  foreach port $chain_ports {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set end broken
    set passes {}
    while { 1 } {
      set links [next_links $net]
      if { [llength $links] != 1 } {
        set end [expr { [llength $links] == 0 ? "open" : "fork" }]
        break
      }
      lassign [lindex $links 0] kind object pin
      if { $kind eq "port" } {
        set end $object
        break
      }
      if { $kind eq "block" } {
        lappend passes "[$object getName]/$pin"
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
        continue
      }
      if { [dict exists $chained [$object getName]] } {
        set end loop
        break
      }
      dict set chained [$object getName] 1
      incr length
      set net [output_net $object]
    }
    puts $figures "chain $port flops $length end $end through [expr { [llength $passes] ? [join $passes ,] : {-} }]"
  }
  puts $figures "scan_flops $scan_flops chained [dict size $chained]"
}

if { $::env(ETE_PART) eq "clock" } {

  # PARASITICS AND CONSTRAINTS
  # The constraints are read as the sign-off command reads them, with scan_en under case analysis,
  # and after the parasitics, since their port budgets count from the mean clock arrival.
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $::env(ETE_SPEF) ne "" } {
    read_spef $::env(ETE_SPEF)
    puts $figures "parasitics extracted $::env(ETE_SPEF)"
  } else {
    estimate_parasitics -$::env(ETE_ESTIMATE)
    puts $figures "parasitics estimated_from_$::env(ETE_ESTIMATE)"
  }
  set ::clock_tree_built 1
  read_sdc $::env(ETE_SDC)
  set_propagated_clock [all_clocks]
  puts $figures "corner $::env(ETE_CORNER) mode $::env(ETE_MODE)"

  # INSERTION DELAY AND SKEW
  # Late arrival of the rising edge at every edge-triggered clock pin, macros included, so the
  # skew leaves out the derates' spread.
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
    if { [llength $sinks] == 0 } {
      puts $figures "clock $clock sinks 0"
      continue
    }
    set low 1e30
    set high -1e30
    set sum 0.0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      set sum [expr { $sum + $arrival }]
      if { $arrival < $low } {
        set low $arrival
        set early_pin [get_full_name $pin]
      }
      if { $arrival > $high } {
        set high $arrival
        set late_pin [get_full_name $pin]
      }
    }
    puts $figures [format "clock %s sinks %d insertion_ps %.1f %.1f %.1f skew_ps %.1f early %s late %s" \
      $clock [llength $sinks] $low [expr { $sum / [llength $sinks] }] $high [expr { $high - $low }] \
      $early_pin $late_pin]
  }

  # CLOCK-PATH SLEW
  # Every pin on a net of a clock network, from the clock port through buffers, inverters and
  # gates to the register and macro clock pins.
  if { [llength $clock_path_limits] == 0 } {
    puts $figures "clock_slew_limit none"
  }
  foreach limit $clock_path_limits {
    lassign $limit value clocks
    puts $figures "clock_slew_limit $value [join $clocks ,]"
  }
  if { [llength $clock_path_limits] > 0 } {
    set pins [get_pins -of_objects [sta::find_all_clk_nets]]
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      set bound ""
      foreach limit $clock_path_limits {
        lassign $limit value clocks
        if { $clock in $clocks && ($bound eq "" || $value < $bound) } {
          set bound $value
        }
      }
      if { $bound eq "" } {
        continue
      }
      set worst 0.0
      set worst_pin -
      set over 0
      set checked 0
      foreach pin [concat [get_property $clock_object sources] $pins] {
        if { [lsearch -exact [lmap object [get_property $pin clocks] { get_name $object }] $clock] < 0 } {
          continue
        }
        incr checked
        set slew [get_property $pin slew_max]
        if { $slew > $bound } {
          incr over
        }
        if { $slew > $worst } {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      puts $figures [format "clock_slew %s limit_ps %s pins %d worst_ps %.1f at %s over %d" \
        $clock $bound $checked $worst $worst_pin $over]
    }
  }
}

puts $figures "complete"
close $figures
file rename -force $::env(ETE_OUT).part $::env(ETE_OUT)
