# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M6. M5, at
# 19 ohm/um, stands for them until global routing.
set_wire_rc -clock -layer M5

# MEMORY CLOCKS
# The tree builder can give memories a tree of their own, which reaches them ahead of the
# registers. Their clock pins leave the clock net here, so that the tree is built for the
# registers alone, and post_cts.tcl hangs them on that tree.
source $::env(ETE_ROOT)/flow/clock_source.tcl

set ::detached_clock_pins [detach_clock_pins $::env(ETE_MEMORIES)]
utl::info FLW 30 "[llength $::detached_clock_pins] memory clock pins taken off the clock net."
