# Writes the slice's abstract LEF and its timing view at one corner.
foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
read_sdc $::env(ETE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The top drives each slice pin from its own cells, and a driver here would add the clock port's
# buffer to every arc of the view.
set_drive 0 [all_inputs]

if { [llength [get_cells -quiet -hierarchical clkbuf*]] > 0 || [string match *cts* $::env(ETE_DB)] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ete_slice_$::env(ETE_CORNER) $::env(ETE_LIB)
if { [info exists ::env(ETE_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(ETE_LEF)
}
