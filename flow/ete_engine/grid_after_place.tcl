# COMPLETE GRID
# The floorplan's grid is taken off and the whole grid is built again, with the additions that
# pdn.tcl makes once ::ete_grid_complete is set: the denser M8 and M9 mesh, the memories' own
# straps and the M7 straps over the slices. They lie over the macros and above M7, away from every
# placed cell, so the placement stays legal.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
      incr removed
    }
  }
}
set ::ete_grid_complete 1
source $::env(ETE_ROOT)/flow/ete_engine/pdn.tcl
pdngen
unset ::ete_grid_complete
utl::info FLW 51 "Grid built again after placement, complete ($removed supply wires of the floorplan's grid removed)."
