# Static drop of the routed top with laypnr's own analysis (make ir-check), which spreads each
# block's power over the places where the top's grid meets its pins. It stands in for the part
# of the sign-off command's ir check that feeds a slice's power in at the midpoint of each of its
# pins (pending row ete_engine:ir). Inputs from scripts/ir_inputs.py: ETE_POWERS (instance,
# watts) and ETE_SOURCES_<NET> (x, y, size in um, volts). ETE_DB is the routed database,
# ETE_RC the platform's layer values, ETE_LIMIT the drop allowed in percent of ETE_VOLTS, and
# ETE_OUT the report. The check fails where an instance has no power, a net can't be solved or
# the drop is over the limit.
read_db $::env(ETE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The platform gives each metal's resistance per um at its least width, and each cut's; the
# database takes ohms a square. The kit gives M8 and M9 none, and they take M7's.
set rc [open $::env(ETE_RC)]
set found 0
foreach line [split [read $rc] \n] {
  if { [regexp {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    set layer [$tech findLayer $name]
    set sheet($name) [expr { $kohm * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron] }]
    $layer setResistance $sheet($name)
    incr found
  } elseif { [regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    [$tech findLayer $name] setResistance [expr { $kohm * 1000.0 }]
    incr found
  }
}
close $rc
if { $found < 15 || ![info exists sheet(M7)] } {
  utl::error FLW 60 "$::env(ETE_RC) gives $found layer values, not M1 to M7 and V1 to V8."
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $sheet(M7)
}

# POWERS
set powers [open $::env(ETE_POWERS)]
while { [gets $powers line] >= 0 } {
  lassign $line name watts
  set power($name) $watts
}
close $powers
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![info exists power($name)] } {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
}
if { $missing ne {} } {
  utl::error FLW 61 "[llength $missing] instances have no power in $::env(ETE_POWERS), as [lindex $missing 0]."
}

# DROP OF EACH NET
set report [open $::env(ETE_OUT) w]
set failed 0
foreach {net volts} [list VDD $::env(ETE_VOLTS) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  set csv [file rootname $::env(ETE_OUT)]_$net.csv
  analyze_power_grid -net $net -vsrc $::env(ETE_SOURCES_$net) -voltage_file $csv
  set handle [open $csv]
  gets $handle
  set drops {}
  while { [gets $handle line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr { $net eq "VDD" ? $::env(ETE_VOLTS) - $voltage : $voltage }]
    lappend drops [list $drop [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
  }
  close $handle
  if { $drops eq {} } {
    utl::error FLW 62 "The drop analysis of $net wrote no pin voltages."
  }
  set drops [lsort -real -decreasing -index 0 $drops]
  set worst [lindex $drops 0 0]
  set percent [expr { 100.0 * $worst / $::env(ETE_VOLTS) }]
  set verdict [expr { $percent <= $::env(ETE_LIMIT) ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts $report [format "%s ir/%s: worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%), %d pins" \
    $verdict $net [expr { $worst * 1000 }] $percent $::env(ETE_VOLTS) $::env(ETE_LIMIT) [llength $drops]]
  foreach entry [lrange $drops 0 9] {
    puts $report [format "  %.2f mV %s at %s %s" [expr { [lindex $entry 0] * 1000 }] {*}[lrange $entry 1 3]]
  }
}
close $report
set handle [open $::env(ETE_OUT)]
puts [read $handle]
close $handle
if { $failed } {
  exit 1
}
