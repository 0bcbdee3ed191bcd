# SETUP REPAIR
# Setup is repaired once the cells are legal, so that the placed design carries the sizes and
# buffers that the clock tree step starts from. The cell bar is set again here, because this
# step of the flow reads the database without it and repair would take the delay cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if { [info exists ::env(ETE_REPAIR_SETTINGS)] } {
  source $::env(ETE_REPAIR_SETTINGS)
}
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
