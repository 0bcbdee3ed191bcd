# Run as: openroad -exit scripts/layout_picture.tcl, with ETE_LEFS, ETE_DEF and ETE_PNG set.
foreach lef $::env(ETE_LEFS) {
  read_lef $lef
}
read_def $::env(ETE_DEF)

# VIEW
# Placed cells, memories and pins; the power grid would hide the cells at this size.
save_image -width $::env(ETE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(ETE_PNG)
