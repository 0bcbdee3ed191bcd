# The grid is built twice. The floorplan builds the grid that placement sees: the strip's rails
# and straps, M7 over the whole die, and an M8 and M9 mesh at 20 um. After placement
# (grid_after_place.tcl, ahead of the clock tree) the grid is built again, complete: the M8 and
# M9 mesh is made denser, the memories get straps of their own on M5 to M7, and M7 crosses each
# slice's supply pins at their midpoints. Those additions lie over the macros and above M7, where
# no cell stands, so placement stays valid; built at the floorplan, any of them gave global
# placement another start, and every such top then missed setup by 67 to 112 ps after routing
# (run record "Top static drop").
set complete [info exists ::ete_grid_complete]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS AND MESH
# Rails on M1 and M2 and straps on M5 and M6 for the strip, M7 straps over the whole die, and
# the M8 and M9 mesh that the bumps feed. The cut pitches keep the V6 and V8 arrays within the
# deck's spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
if { $complete } {
  # M8 and M9 every 6 um, 2 um wide (M8's widest).
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
} else {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice brings its supply up to M6 straps, which the M7 straps cross. Once complete, the
# grid has M7 straps of its own over each slice, 5.4 um apart, placed so that a VSS and a VDD
# strap flank the midpoint of the slice's supply pins (76.356 um from its west edge), 0.064 um
# off each. At 10.8 um, as over the strip, the top's static drop at SS read 2.02% on VSS against
# its 2%, at slice 3's pins, where sign-off feeds each slice's power in (run record "Layout of
# the mended slice").
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ete_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
if { $complete } {
  add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 0.420
  add_pdn_connect -grid slices -layers {M7 M8}
}

# MEMORIES
# The memories' supply pins are M4 bars across each macro, reached from the M5 straps above.
# Once complete, each memory has M5 straps every 1.35 um, M6 every 2.7 um and M7 every 2.7 um,
# joined up to the M8 mesh.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
if { $complete } {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
  add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
}
add_pdn_connect -grid memories -layers {M4 M5}
if { $complete } {
  add_pdn_connect -grid memories -layers {M5 M6}
  add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid memories -layers {M7 M8}
}
