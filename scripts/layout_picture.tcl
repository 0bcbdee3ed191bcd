# Run as: openroad -exit scripts/layout_picture.tcl, with ETE_LEFS, ETE_DEF and ETE_PNG set.
foreach lef $::env(ETE_LEFS) {
  read_lef $lef
}
read_def $::env(ETE_DEF)

# VIEW
# Placed cells, memories and pins, with the placement density; for a routed design (ETE_VIEW
# routed) the signal wires instead. The power grid would hide the rest at this size.
set routed [expr { [info exists ::env(ETE_VIEW)] && $::env(ETE_VIEW) eq "routed" }]
save_image -width $::env(ETE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Placement Density" [expr { !$routed }]] \
  $::env(ETE_PNG)
