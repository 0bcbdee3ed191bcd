# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools/tools.mk in the environment.

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Standard cells of the slow corner first, since the first file sets the units, then the macros.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach file [setting SYNTH_LEFS] {
  read_lef $file
}
flow_source [setting SYNTH_RC]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

# DESIGN
set read_options [list -top [setting SYNTH_TOP] -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

# Registers keep their RTL names and polarity, so the sign-off check against the RTL and the
# equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

set synth_options [list -effort [setting SYNTH_EFFORT medium]]
if { [setting SYNTH_STAGES] ne "" } {
  lappend synth_options -stages [setting SYNTH_STAGES]
}
synthesize {*}$synth_options

# REPORTS
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt

write_netlist $netlist
