# SLICE BRANCH
# The slices' clock pins join the port's net again, and the tree builder builds that net alone.
# It balances each slice, by the insertion delay of its timing view, against the register tree
# that stands behind the root buffer.
foreach entry $::detached_slice_pins {
  lassign $entry pin net
  $pin connect $net
}
set clock_nets {}
foreach entry $::detached_slice_pins {
  set name [[lindex $entry 1] getName]
  if { $name ni $clock_nets } {
    lappend clock_nets $name
  }
}
clock_tree_synthesis -clk_nets $clock_nets
estimate_parasitics -placement
detailed_placement

# SCAN CHAINS
source $::env(ETE_ROOT)/flow/ete_engine/scan_restitch.tcl

source $::env(ETE_ROOT)/flow/post_cts.tcl

# TEST-MODE NETS, LATE PORT REGISTERS AND SLICE CLOCK DELAY
source $::env(ETE_ROOT)/flow/ete_engine/clock_balance.tcl

# GATE ENABLES
# The launch of failing clock-gate enables is moved up the tree once repair has left only the
# paths that it cannot mend, and repair runs again for the hold checks that this shortens.
source $::env(ETE_ROOT)/flow/ete_engine/gate_enable_skew.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set tree_report [open $::env(REPORTS_DIR)/4_clock_tree.rpt a]
puts $tree_report "after the enable launches moved"
close $tree_report
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
