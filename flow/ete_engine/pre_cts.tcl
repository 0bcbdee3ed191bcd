source $::env(ETE_ROOT)/flow/ete_engine/grid_after_place.tcl
source $::env(ETE_ROOT)/flow/pre_cts.tcl

# SLICE CLOCKS
# The slices' clock pins leave the clock net, so that the tree is built for the top's own
# registers first, and post_cts.tcl builds the slices' branch against it. Built together with the
# slices, the tree matched the registers to the slices' insertion delay by deep subtrees under the
# clock gates, which then saw their clock up to 400 ps before the registers that drive their
# enables.
set ::detached_slice_pins [detach_clock_pins {ete_slice}]
utl::info FLW 50 "[llength $::detached_slice_pins] slice clock pins taken off the clock net."
