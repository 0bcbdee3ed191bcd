# Timing repair on the routed design, before the fillers go in (PRE_FILLCELL_TCL). Each round
# extracts the routed wires, repairs setup, hold and limits on those parasitics, routes the
# changed nets and extracts again, and a round that leaves timing worse is undone.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(ETE_ROOT)/flow/pre_global_route.tcl
if { [info exists ::env(ETE_REPAIR_SETTINGS)] } {
  source $::env(ETE_REPAIR_SETTINGS)
}
# Port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. The flow's constraints picked it on the tree as placed; sign-off picks
# it on the routed tree, where another register can stand nearest, a few ps off (T35 to T39). So
# the routed wires are extracted and the constraints read again, with the clocks propagated.
extract_parasitics -ext_model_file $::env(ETE_RCX_RULES)
source $::env(ETE_SDC)
set_propagated_clock [all_clocks]
# Nets behind inputs under case analysis are repaired for slew too (-case_ports). The round
# aims ETE_SETUP_MARGIN ps above zero setup slack and keeps ETE_SLEW_MARGIN percent of each slew
# limit in hand (flow/ete_engine/config.mk).
repair_routed_timing -extract_args [list -ext_model_file $::env(ETE_RCX_RULES)] \
  -setup_margin $::env(ETE_SETUP_MARGIN) -hold_margin $::env(ETE_HOLD_MARGIN) \
  -design_args [list -case_ports -slew_margin $::env(ETE_SLEW_MARGIN)]
# A level's own changes to the routed design follow the repair (ETE_ROUTED_ECO). They can move
# clock arrivals (buffers at a block's clock pin), so the routed repair runs again after them.
if { [info exists ::env(ETE_ROUTED_ECO)] } {
  source $::env(ETE_ROUTED_ECO)
  repair_routed_timing -extract_args [list -ext_model_file $::env(ETE_RCX_RULES)] \
    -setup_margin $::env(ETE_SETUP_MARGIN) -hold_margin $::env(ETE_HOLD_MARGIN) \
    -design_args [list -case_ports -slew_margin $::env(ETE_SLEW_MARGIN)]
}
