foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
set design [[ord::get_db_block] getName]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(ETE_SPEF)] } {
  read_spef $::env(ETE_SPEF)
}

# The view is read from a copy of the constraints without set_driving_cell, because the timing
# model would count the port driver into every arc and hide hold at the top.
set source [open $::env(ETE_SDC)]
if { [info exists ::env(ETE_VIEW_SDC)] } {
  set view_sdc $::env(ETE_VIEW_SDC)
} else {
  set view_sdc [file rootname $::env(ETE_LIB)].sdc
}
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if { ![string match {set_driving_cell*} [string trim $line]] } {
    puts $copy $line
  }
}
close $source
close $copy

# Once the tree is built, port budgets count from the routed clock arrivals, as in sign-off.
set ::clock_tree_built [expr { [llength [get_cells -quiet -hierarchical clkbuf*]] > 0 }]
read_sdc $view_sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { ![info exists ::env(ETE_SPEF)] } {
  estimate_parasitics -placement
}

# HARDENED BLOCKS
# A level that holds hardened blocks is timed through their own views (ETE_BLOCKS). Each copy
# must be bound to the view of this corner, and the paths into and out of it must be timed.
proc boundary_slack { through pins delay } {
  set paths [find_timing_paths $through $pins -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return untimed
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

if { [info exists ::env(ETE_BLOCKS)] } {
  set report [open $::env(ETE_BLOCK_REPORT) w]
  foreach block $::env(ETE_BLOCKS) {
    set library ${block}_$::env(ETE_CORNER)
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    if { [llength $copies] == 0 } {
      error "no copy of $block in $design"
    }
    set views [lmap view [get_lib_cells -quiet */$block] { get_full_name $view }]
    if { $views ne [list $library/$block] } {
      error "$block must have exactly the view $library/$block, and has: $views"
    }
    foreach copy $copies {
      set name [get_full_name $copy]
      set inputs [get_pins -quiet -filter "direction == input" $name/*]
      set outputs [get_pins -quiet -filter "direction == output" $name/*]
      foreach delay {max min} {
        set into [boundary_slack -to $inputs $delay]
        set out_of [boundary_slack -through $outputs $delay]
        puts $report "$name $delay into $into out_of $out_of"
      }
    }
  }
  close $report
}

write_timing_model -library_name ${design}_$::env(ETE_CORNER) $::env(ETE_LIB)
if { [info exists ::env(ETE_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(ETE_LEF)
}
