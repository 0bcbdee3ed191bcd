# ROUTED ECO EDITS
# Procedures shared by the top's routed clock ECOs: clock_eco.tcl, ahead of the fillers, and
# port_clock_eco.tcl and input_port_eco.tcl, in the final stage. A chain of clock buffers and its
# removal, the legalisation of new cells with every other cell locked, the fillers taken out and
# put back around them, and the removal of the wires of nets whose pins changed, for the router to
# route them again.

# A chain of depth buffers of master from net source to pins (pairs of instance and terminal
# names), which leave their net. Buffer i stands at the i-th of locations (pairs of x and y), or
# at the last one given. Returns the chain's instances and nets.
proc eco_buffer_chain { master source depth locations pins prefix } {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  set input $source
  for { set i 0 } { $i < $depth } { incr i } {
    set inst [odb::dbInst_create $block $master ${prefix}_$i]
    set net [odb::dbNet_create $block ${prefix}_net_$i]
    $net setSigType CLOCK
    $inst setLocation {*}[lindex $locations [expr { min($i, [llength $locations] - 1) }]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend insts $inst
    lappend nets $net
    set input $net
  }
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $input
  }
  return [list $insts $nets]
}

# Takes a chain out again: its pins go back to net home.
proc eco_unchain { chain home pins } {
  set block [ord::get_db_block]
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $home
  }
  lassign $chain insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Legalises the instances in new with every other placed instance locked.
proc eco_place_new { new } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Removes the wires of nets, each once.
proc eco_destroy_wires { nets } {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# The fillers' masters, with the fillers taken out, so that new or moved cells can be placed.
proc eco_fillers_out { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      lappend masters [[$inst getMaster] getName]
    }
  }
  remove_fillers
  return [lsort -unique $masters]
}

# The instances in new placed with every other cell locked, and the fillers of masters put back
# around them.
proc eco_fillers_back { masters new } {
  global_connect
  eco_place_new $new
  if { [llength $masters] > 0 } {
    filler_placement $masters
  }
  check_placement
  global_connect
}

# The nets in touched routed again, their old wires removed; the router's violations go to drc.
proc eco_route_touched { touched drc } {
  eco_destroy_wires $touched
  global_route -end_incremental
  detailed_route -output_drc $drc -verbose 0
}
