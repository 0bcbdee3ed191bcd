foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)

# The view is read from a copy of the constraints without set_driving_cell, because the timing
# model would count the port driver into every arc and hide hold at the top.
set source [open $::env(ETE_SDC)]
set view_sdc [file rootname $::env(ETE_LIB)].sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if { ![string match {set_driving_cell*} [string trim $line]] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if { [llength [get_cells -quiet -hierarchical clkbuf*]] > 0 } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(ETE_SPEF)] } {
  read_spef $::env(ETE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ete_slice_$::env(ETE_CORNER) $::env(ETE_LIB)
if { [info exists ::env(ETE_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(ETE_LEF)
}
