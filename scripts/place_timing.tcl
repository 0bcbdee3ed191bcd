foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)

# A routed stage is timed with its clock tree and the flow's extracted parasitics; the port
# budgets then count from the built tree, as in the flow after the tree.
set stage [expr { [info exists ::env(ETE_STAGE)] ? $::env(ETE_STAGE) : "place" }]
set routed [expr { [info exists ::env(ETE_SPEF)] && $::env(ETE_SPEF) ne "" }]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(ETE_SDC)
# A placed level is estimated as its flow estimates it: with the router's settings where the
# level's flow has them (ETE_ESTIMATE_SETTINGS), else with the platform's layer values.
if { !$routed && [info exists ::env(ETE_ESTIMATE_SETTINGS)] && $::env(ETE_ESTIMATE_SETTINGS) ne "" } {
  source $::env(ETE_ESTIMATE_SETTINGS)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(ETE_SPEF)
} else {
  estimate_parasitics -placement
}

# The unit of a pin is its instance path without the cell, as in g_port[2].u_port.
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "(port)"
  }
  set inst [string range $name 0 [expr { [string last / $name] - 1 }]]
  set parts [split [string map {\\ ""} $inst] .]
  if { [llength $parts] <= 1 } {
    return $inst
  }
  return [join [lrange $parts 0 end-1] .]
}

set report [open $::env(ETE_REPORT) w]

# SLACK BY CLOCK
# Failing endpoints of every path group, recovery and bounded crossings too, count for the clock
# that captures them.
set failing [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set worst($clock) [get_property [lindex [find_timing_paths -path_group $clock] 0] slack]
  set tns($clock) 0.0
  set count($clock) 0
}
foreach path $failing {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set worst($clock) [expr { min($worst($clock), $slack) }]
  set tns($clock) [expr { $tns($clock) + $slack }]
  incr count($clock)
}
puts $report "clock wns_ps tns_ps failing_endpoints"
foreach clock [lsort [array names worst]] {
  puts $report [format "%s %.1f %.1f %d" $clock $worst($clock) $tns($clock) $count($clock)]
}
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts $report [format "hold_wns_ps %.1f" $hold]

# WORST PATHS
puts $report "\nslack_ps clock start_unit end_unit start end"
set paths [find_timing_paths -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "%.1f %s %s %s %s %s" [get_property $path slack] \
    [get_name [get_property $path endpoint_clock]] [unit_of $start] [unit_of $end] \
    [get_full_name $start] [get_full_name $end]]
}

# FAILING ENDPOINTS BY UNIT
puts $report "\nend_unit failing_endpoints worst_ps"
foreach path $failing {
  set unit [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { ![info exists unit_count($unit)] } {
    set unit_count($unit) 0
    set unit_worst($unit) $slack
  }
  incr unit_count($unit)
  set unit_worst($unit) [expr { min($unit_worst($unit), $slack) }]
}
foreach unit [lsort [array names unit_count]] {
  puts $report [format "%s %d %.1f" $unit $unit_count($unit) $unit_worst($unit)]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(ETE_REPORT).paths

# VERDICT
# Negative setup slack fails unless signoff/pending lists it under timing/LEVEL/place/CLOCK.
set listed {}
if { [file exists $::env(ETE_PENDING)] } {
  set pending [open $::env(ETE_PENDING)]
  foreach line [split [read $pending] \n] {
    if { [string trim $line] ne "" && ![string match #* [string trim $line]] } {
      lappend listed [lindex [split [string trim $line]] 0]
    }
  }
  close $pending
}
# ETE_VERDICT names what is judged: setup of each clock (the default), hold, or both. Hold fails
# unless signoff/pending lists timing/LEVEL/STAGE/hold.
set verdict [expr { [info exists ::env(ETE_VERDICT)] ? $::env(ETE_VERDICT) : "setup" }]
set failed 0
set judged {}
if { [lsearch $verdict setup] >= 0 } {
  foreach clock [lsort [array names worst]] {
    lappend judged $clock $worst($clock)
  }
}
if { [lsearch $verdict hold] >= 0 } {
  lappend judged hold $hold
}
# A routed stage is also held to its wiring: every signal net with two or more pins routed,
# every supply pin of every instance connected, and every instance legally placed.
set wiring {}
if { $routed } {
  set block [ord::get_db_block]
  set unrouted 0
  set example ""
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      if { $example eq "" } { set example [$net getName] }
    }
  }
  lappend wiring unrouted $unrouted "signal nets without wires (first: $example)"
  set unconnected 0
  set example ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr unconnected
        if { $example eq "" } { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  lappend wiring supply $unconnected "supply pins without a net (first: $example)"
  set illegal [catch { check_placement } message]
  lappend wiring placement $illegal "check_placement: [expr { $illegal ? $message : {legal} }]"
}
# One verdict line: PASS when met, else PENDING where signoff/pending lists the key, else FAIL.
proc judge { key met text } {
  global listed failed
  if { $met } {
    puts "PASS     $key: $text"
  } elseif { [lsearch -exact $listed $key] >= 0 } {
    puts "PENDING  $key: $text"
  } else {
    puts "FAIL     $key: $text"
    set failed 1
  }
}
foreach { check number text } $wiring {
  judge $stage/$::env(ETE_LEVEL)/$check [expr { $number == 0 }] "$number $text"
}

if { [llength $judged] == 0 } {
  puts "FAIL     timing/$::env(ETE_LEVEL)/$stage: nothing judged (ETE_VERDICT '$verdict')"
  exit 1
}
foreach { check slack } $judged {
  judge timing/$::env(ETE_LEVEL)/$stage/$check [expr { $slack >= 0 }] "WNS [format %.1f $slack] ps"
}
exit $failed
