# Timing repair on the routed design, before the fillers go in (PRE_FILLCELL_TCL). Each round
# extracts the routed wires, repairs setup, hold and limits on those parasitics, routes the
# changed nets and extracts again, and a round that leaves timing worse is undone.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(ETE_ROOT)/flow/pre_global_route.tcl
if { [info exists ::env(ETE_REPAIR_SETTINGS)] } {
  source $::env(ETE_REPAIR_SETTINGS)
}
# Nets behind inputs under case analysis are repaired for slew too (see case_port_repair.tcl).
repair_routed_timing -extract_args [list -ext_model_file $::env(ETE_RCX_RULES)] \
  -hold_margin $::env(ETE_HOLD_MARGIN) -design_args {-case_ports}
