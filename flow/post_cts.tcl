# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# once the tree stands, and timing is repaired against them. Reading them again makes the clocks
# ideal, so they are propagated again.
set ::clock_tree_built 1
source $::env(ETE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
