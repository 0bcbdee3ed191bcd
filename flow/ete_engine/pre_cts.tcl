source $::env(ETE_ROOT)/flow/pre_cts.tcl

# SLICE CLOCKS
# The slices' clock pins leave the clock net, so that the tree is built for the top's own
# registers first, and post_cts.tcl builds the slices' branch against it. Built together with the
# slices, the tree matched the registers to the slices' insertion delay by deep subtrees under the
# clock gates, which then saw their clock up to 400 ps before the registers that drive their
# enables.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ::detached_slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "ete_slice" } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [$pin isInputSignal] && [clock_source $net] in $clock_ports } {
      lappend ::detached_slice_pins [list $pin $net]
      $pin disconnect
    }
  }
}
utl::info FLW 50 "[llength $::detached_slice_pins] slice clock pins taken off the clock net."
