foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
read_spef $::env(ETE_SPEF)

# The tree is built, so the port budgets are read against the routed clock arrivals, as the
# sign-off command reads them.
set ::clock_tree_built 1
read_sdc $::env(ETE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(ETE_OUT)
