foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
set ::clock_tree_built 1
read_sdc $::env(ETE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ETE_SPEF)

report_checks -path_delay max -group_path_count $::env(ETE_COUNT) -endpoint_path_count 1 \
  -format json > $::env(ETE_OUT)_setup.json
report_checks -path_delay min -group_path_count $::env(ETE_COUNT) -endpoint_path_count 1 \
  -format json > $::env(ETE_OUT)_hold.json
