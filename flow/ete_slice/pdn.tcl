# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply pins, which the
# top's M7 straps cross.
# A rail of 18 nm has some 28 ohm/um on M1 and M2 together, so a row that ends beside a memory
# feeds its last cells from the nearest M5 strap alone. At a pitch of 5.4 um those ends ran up
# to 5 um from a strap, and a clock buffer there dropped 10 mV on VSS. At 2.7 um global routing
# finds a tenth fewer M5 tracks than at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# The memories' supply pins are M4 bars across each macro, reached from the M5 straps above.
# Every M5 strap crosses each bar, so a sketch memory of 8 mW meets the grid through three
# straps of each net. The grid keeps no halo around the memories: the rows already stop 2 um
# short of them, and a halo there took the vias off the straps nearest the row ends.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories]
add_pdn_connect -grid memories -layers {M4 M5}
