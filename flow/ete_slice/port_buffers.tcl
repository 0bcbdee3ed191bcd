# PORT BUFFERS
# The buffers that global placement put on the ports are moved to their pins and fixed there,
# ahead of repair. Left to the placer, an output's buffer stood up to 170 um inside the slice,
# and the slice's views then gave the top that wire behind the output (up to 650 ps of slew).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_south [[$block getCoreArea] yMin]
set edge_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $core_south + 20 * $dbu } {
    lappend edge_rows $row
  }
}
source $::env(ETE_ROOT)/flow/fixed_sites.tcl
fixed_sites_init $edge_rows

proc port_buffer { term } {
  set net [$term getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    return ""
  }
  set pins [$net getITerms]
  if { [llength $pins] != 1 } {
    return ""
  }
  set inst [[lindex $pins 0] getInst]
  if { ![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]] } {
    return $inst
  }
  return ""
}

set targets {}
foreach term [$block getBTerms] {
  set buffer [port_buffer $term]
  if { $buffer ne "" } {
    lappend targets [list $buffer [expr { [[$term getBBox] xCenter] / double($dbu) }]]
  }
}
place_fixed $targets [rows_near $edge_rows [expr { $core_south / double($dbu) }] [llength $edge_rows]]
utl::info FLW 44 "[llength $targets] port buffers fixed at their pins."
