if { [info exists ::env(ETE_LIBS)] } {
  foreach lib $::env(ETE_LIBS) {
    read_liberty $lib
  }
}
if { ![file exists $::env(ETE_DB)] } {
  puts "FAIL no database $::env(ETE_DB)"
  exit 1
}
read_db $::env(ETE_DB)
set block [ord::get_db_block]
set out [open $::env(ETE_OUT) w]

# INSTANCES
# One line a cell: name, master, kind, status, origin and orientation.
if { $::env(ETE_MODE) eq "cells" } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [list CELL [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
      $x $y [$inst getOrient]]
  }
  close $out
  exit 0
}

# TIMING OF THE PATCH
# The compare's register and the new flops, with the routed tree and extracted parasitics of
# one corner: setup at the slow corner, hold at the fast one.
set ::clock_tree_built 1
read_sdc $::env(ETE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ETE_SPEF)

set check $::env(ETE_CHECK)
set delay [expr { $check eq "setup" ? "max" : "min" }]
foreach { label pattern } $::env(ETE_ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    puts $out "SLACK $check $label none"
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
  if { $path eq "" } {
    puts $out "SLACK $check $label unconstrained"
    continue
  }
  set slack [expr { [get_property $path slack] }]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "SLACK %s %s %.1f %d %s %s" $check $label $slack [llength $pins] $start $end]
  report_checks -to $pins -path_delay $delay -digits 1 -fields {slew cap fanout}
}
close $out
