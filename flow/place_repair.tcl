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
# Nets behind inputs under case analysis (test_mode) keep their loads in the stock repair, but
# sign-off still holds their slew to the limit; where the router's settings give a repair of
# those nets (ETE_CASE_PORT_REPAIR), it runs here.
if { [info exists ::env(ETE_CASE_PORT_REPAIR)] } {
  source $::env(ETE_CASE_PORT_REPAIR)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
