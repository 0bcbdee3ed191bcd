foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
read_sdc $::env(ETE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ETE_SPEF)

# PROMOTION COMPARE
# Worst setup path into the compare register, and from each of its three sources.
set beats [get_pins -hierarchical *e_beats*/D]
report_checks -to $beats -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach source {d_victim_count d_victim_valid wait_estimate d_slot} {
  set starts [get_pins -hierarchical *u_tracker.${source}*/CLK]
  puts "SOURCE $source"
  report_checks -through $starts -to $beats -path_delay max -format end -digits 1
}
report_checks -to $beats -path_delay min -format end -digits 1

# NEIGHBOURS
# Where the compare register and its sources stand.
foreach pattern {*e_beats* *d_victim_count* *wait_estimate* *d_slot* *wait_promote* *u_config.response_value* *u_config.age_enable* *u_config.promote_enable*} {
  foreach inst [get_cells -hierarchical $pattern] {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if { $db_inst ne "NULL" } {
      set box [$db_inst getBBox]
      puts [format "PLACE %s %s %.2f %.2f" [get_full_name $inst] [[$db_inst getMaster] getName] \
        [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    }
  }
}
