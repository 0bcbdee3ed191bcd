foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ETE_NETLIST)
link_design ete_slice
read_sdc $::env(ETE_SDC)

# PROMOTION COMPARE
# The synthesized netlist has no wires, so the figures are logic delay alone.
set beats [get_pins -hierarchical *e_beats*/D]
foreach source {d_slot d_victim_count d_margin wait_margin u_config.margin} {
  set starts [get_pins -quiet -hierarchical *${source}*/CLK]
  if { [llength $starts] == 0 } {
    puts "SOURCE $source none"
    continue
  }
  set path [lindex [find_timing_paths -through $starts -to $beats -path_delay max] 0]
  if { $path eq "" } {
    set path [lindex [find_timing_paths -from $starts -path_delay max] 0]
  }
  puts [format "SOURCE %s to %s slack %.1f" $source [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -to $beats -path_delay max -format full -digits 1
