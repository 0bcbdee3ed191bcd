# CORNER TIMING
# The flow reads the extracted parasitics once, which times the fast corner on the slow
# corner's annotation. Each corner reads the file here, as sign-off does.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set timing_report $::env(REPORTS_DIR)/6_corner_timing.rpt
report_tns -max -digits 1 > $timing_report
report_tns -min -digits 1 >> $timing_report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $timing_report
  report_clock_latency -corner $corner -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
