# PORT REGISTER CLOCK ECO ON THE FINISHED TOP
# Sourced by the final stage's first hook (upper_layers.tcl), on the routed top with its fillers,
# before the final database is written.
#
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# of its clock's port registers (34 ps on clk, 45.5 ps on fclk), in every mode, so the registers
# behind the scan ports count in mode func too. The balance after the tree (clock_balance.tcl,
# step 2) moves only the registers behind the data ports (pu_* and fab_*), and the scan chains are
# stitched again along the tree after it, so the last register of a chain can stand on a late
# leaf. In run L07 the registers ahead of scan_out[83] and of another chain end stood 43.5 and
# 39.4 ps after the mean of clk's port registers at SS (sign-off run TA2, check clocks).
#
# Here every port register whose clock arrives more than pce_target ps after the mean of its
# clock's port registers (all ports but the clocks and the test controls; the late arrival at the slow corner on the
# routed wires, extracted) is moved onto the leaf of a register nearby that is clocked near the
# mean, on the same branch top, so that it keeps its clock gate and phase. No cell is added or
# moved: only the nets that lose or gain a clock pin are routed again. Each move and the arrivals
# after routing go to port_clock_eco.txt, and the router's report, 6_port_clock_eco_drc.rpt, is
# held to zero violations by 'make ete_engine-drc'.
source $::env(ETE_ROOT)/flow/ete_engine/clock_branch.tcl
source $::env(ETE_ROOT)/flow/ete_engine/eco_edit.tcl
set pce_block [ord::get_db_block]
set pce_dbu [$pce_block getDbUnitsPerMicron]
set pce_report [open $::env(REPORTS_DIR)/port_clock_eco.txt w]
set pce_drc $::env(REPORTS_DIR)/6_port_clock_eco_drc.rpt
# A register later than pce_target ps after the mean is moved onto a leaf clocked within
# pce_band ps of it, found within pce_reach um, whose registers keep pce_slack ps of slack
# after the move, or onto a chain of its own; either must bring it within pce_goal ps after the
# mean and pce_band ps before it. The target is sign-off's 34 ps on clk, taken on
# the late arrival, which reads about 9% more than sign-off's midway between early and late
# (47.3 ps here for its 43.5 ps in run L07).
set pce_target 34.0
set pce_band 20.0
set pce_goal 30.0
set pce_reach 60.0
set pce_slack 8.0
set pce_source_slew 150.0
set pce_source_delay 3.5
set pce_depth 3
set ::pce_master [[ord::get_db] findMaster [lindex $::env(ETE_CLOCK_ECO_CELLS) 0]]
if { $::pce_master eq "NULL" } {
  error "port clock ECO: no master [lindex $::env(ETE_CLOCK_ECO_CELLS) 0]"
}

set ::clock_tree_built 1
source $::env(ETE_SDC)
set_propagated_clock [all_clocks]
source $::env(ETE_ROOT)/flow/pre_global_route.tcl

# PORT REGISTERS
# The registers beyond every port but the clocks, by clock. scan_en and test_mode are held by
# case analysis in sign-off's modes, and the flow leaves them free, so they are left out too.
proc pce_port_registers { clock } {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if { [get_full_name $port] ni {clk fclk scan_en test_mode} } {
      lappend ports $port
    }
  }
  set on_clock [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set on_clock [get_full_name $cell] 1
  }
  set found {}
  dict for {name arrival} [facing_registers $ports 1] {
    if { [dict exists $on_clock $name] } {
      dict set found $name $arrival
    }
  }
  return $found
}

proc pce_mean { registers } {
  set sum 0.0
  dict for {name arrival} $registers {
    set sum [expr { $sum + $arrival }]
  }
  return [expr { $sum / [dict size $registers] }]
}

proc pce_arrival { names } {
  set sum 0.0
  foreach name $names {
    set sum [expr { $sum + [get_property [get_pins $name/CLK] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $names] }]
}

# The mean arrival of a clock's port registers and the one farthest from it, in words.
proc pce_spread { clock } {
  set registers [pce_port_registers $clock]
  set mean [pce_mean $registers]
  set worst 0.0
  set farthest ""
  dict for {name arrival} $registers {
    if { abs($arrival - $mean) > $worst } {
      set worst [expr { abs($arrival - $mean) }]
      set farthest $name
    }
  }
  return [format "mean arrival %.1f ps, farthest port register %s %.1f ps from it (SS, extracted)" \
    $mean $farthest $worst]
}

# The routed wires are extracted, written and read back, so that timing sees them.
proc pce_extract { } {
  set spef $::env(REPORTS_DIR)/port_clock_eco.spef
  extract_parasitics -ext_model_file $::env(ETE_RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# LATE REGISTERS ON THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
pce_extract
set pce_groups [dict create]
set pce_means [dict create]
foreach clock {clk fclk} {
  set registers [pce_port_registers $clock]
  if { [dict size $registers] == 0 } {
    continue
  }
  set mean [pce_mean $registers]
  dict set pce_means $clock $mean
  set late 0
  dict for {name arrival} $registers {
    if { $arrival > $mean + $pce_target } {
      incr late
      set leaf [[[$pce_block findInst $name] findITerm CLK] getNet]
      dict lappend pce_groups [list $clock [$leaf getName]] $name
      puts $pce_report [format "%s: %s at %.1f ps, %.1f ps after the mean, on %s (SS, extracted)" \
        $clock $name $arrival [expr { $arrival - $mean }] [$leaf getName]]
    }
  }
  puts $pce_report [format "%s: %d port registers, mean arrival %.1f ps, %d later than %s ps after it (SS, extracted)" \
    $clock [dict size $registers] $mean $late $pce_target]
}

# CHOICE
# A late register goes onto the leaf of a register nearby whose clock arrives within pce_band ps
# of the mean, on the same branch top (the root or the clock gate above both, reached through
# buffers and an even number of inverters), so that it keeps its gate and phase. The new wire
# makes that leaf later, so a leaf is taken only if every path from and to its registers keeps
# pce_slack ps of setup and hold slack, and the moved register's own paths keep them after its
# clock moves; the nearest such leaf is taken.
proc pce_top { iterm } {
  set nets [unturned_nets_above $iterm]
  if { [llength $nets] == 0 } {
    return ""
  }
  return [[lindex $nets end] getName]
}

# Worst setup and hold slack of the paths into a register and out of it, in ps: a register
# clocked later loses setup on the paths out of it and hold on the paths into it, and one clocked
# earlier the other two.
proc pce_slacks { name } {
  set worst [dict create in_setup 1e9 in_hold 1e9 out_setup 1e9 out_hold 1e9]
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if { $direction ni {input output} || [get_property $pin is_register_clock] } {
      continue
    }
    set way [expr { $direction eq "input" ? "in" : "out" }]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if { $slack ne "" && $slack < [dict get $worst ${way}_$check] } {
        dict set worst ${way}_$check $slack
      }
    }
  }
  return $worst
}

# The worst slack that a later clock on a leaf takes from its registers.
proc pce_leaf_slack { net } {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set slacks [pce_slacks [[$iterm getInst] getName]]
    set worst [expr { min($worst, [dict get $slacks out_setup], [dict get $slacks in_hold]) }]
  }
  return $worst
}

# A chain of depth buffers from net source to the clock pin of register name: the first beside
# the source's driver, so that the source sees only a short wire more, the others at x y.
proc pce_chain { source depth x y name prefix } {
  set driver [[$source getFirstOutput] getInst]
  return [eco_buffer_chain $::pce_master $source $depth [list [$driver getLocation] [list $x $y]] \
    [list [list $name CLK]] $prefix]
}

set pce_moves {}
set pce_chains {}
if { [dict size $pce_groups] > 0 } {
  set flops {}
  foreach inst [$pce_block getInsts] {
    if { [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] } {
      set pin [$inst findITerm CLK]
      if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
        lappend flops $inst
      }
    }
  }
  # First, on the extracted wires, the leaves that each late register may take, nearest first.
  set reach [expr { $pce_reach * $pce_dbu }]
  set leaf_slack [dict create]
  set pce_candidates {}
  set pce_own [dict create]
  set pce_source_arrival [dict create]
  dict for {key names} $pce_groups {
    lassign $key clock leaf_name
    set mean [dict get $pce_means $clock]
    foreach name $names {
      set inst [$pce_block findInst $name]
      set top [pce_top [$inst findITerm CLK]]
      set own [get_property [get_pins $name/CLK] arrival_max_rise]
      set own_slacks [pce_slacks $name]
      set own_setup [dict get $own_slacks in_setup]
      set own_hold [dict get $own_slacks out_hold]
      dict set own_slacks arrival $own
      dict set pce_own $name $own_slacks
      foreach source [unturned_nets_above [$inst findITerm CLK]] {
        set driver [$source getFirstOutput]
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        dict set pce_source_arrival [$source getName] \
          [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
      }
      lassign [$inst getLocation] x y
      set near {}
      foreach other $flops {
        lassign [$other getLocation] ox oy
        set distance [expr { abs($ox - $x) + abs($oy - $y) }]
        if { $distance <= $reach && [[[$other findITerm CLK] getNet] getName] ne $leaf_name } {
          lappend near [list $distance $other]
        }
      }
      set found {}
      set seen [dict create]
      foreach candidate [lsort -integer -index 0 $near] {
        lassign $candidate distance other
        set net [[$other findITerm CLK] getNet]
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        set arrival [get_property [get_pins [$other getName]/CLK] arrival_max_rise]
        if { abs($arrival - $mean) > $pce_band } {
          continue
        }
        # Clocked earlier by own - arrival: setup into it and hold from it lose that much.
        set earlier [expr { $own - $arrival }]
        if { $own_setup - $earlier < $pce_slack || $own_hold - $earlier < $pce_slack } {
          continue
        }
        if { [pce_top [$other findITerm CLK]] ne $top } {
          continue
        }
        if { ![dict exists $leaf_slack [$net getName]] } {
          dict set leaf_slack [$net getName] [pce_leaf_slack $net]
        }
        if { [dict get $leaf_slack [$net getName]] < $pce_slack } {
          continue
        }
        dict set seen [$net getName] 1
        lappend found [list $distance $other $net $arrival]
      }
      lappend pce_candidates [list $name $leaf_name $mean $found]
    }
  }
  # Then each leaf in turn, nearest first, with the register on it: the leaf's own registers
  # must keep pce_slack ps after the delay that the new wire adds to them, on placement
  # estimates, and the register must come within pce_band ps of the mean. A move that is taken
  # stays in place for the next register's trials.
  foreach entry $pce_candidates {
    lassign $entry name leaf_name mean found
    set iterm [[$pce_block findInst $name] findITerm CLK]
    set leaf [$pce_block findNet $leaf_name]
    set taken ""
    foreach candidate $found {
      lassign $candidate distance other net arrival
      estimate_parasitics -placement
      set leaf_before [get_property [get_pins [$other getName]/CLK] arrival_max_rise]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set added [expr { [get_property [get_pins [$other getName]/CLK] arrival_max_rise] - $leaf_before }]
      set slew [get_property [get_pins $name/CLK] slew_max]
      set left [expr { [dict get $leaf_slack [$net getName]] - $added }]
      set verdict [expr { $left >= $pce_slack && $arrival + $added - $mean <= $pce_goal
        && $mean - $arrival - $added <= $pce_band ? "taken" : "refused" }]
      puts $pce_report [format "  %s onto %s, the leaf of %s %.1f um away: leaf %.1f ps and %.1f ps later, its worst slack %.1f ps then, clock slew %.1f ps (SS, estimated): %s" \
        $name [$net getName] [$other getName] [expr { double($distance) / $pce_dbu }] $arrival $added $left $slew $verdict]
      if { $verdict eq "taken" } {
        set taken $net
        dict set leaf_slack [$net getName] $left
        break
      }
      $iterm disconnect
      $iterm connect $leaf
    }
    if { $taken eq "" } {
      puts $pce_report "  $name: no leaf taken; left on $leaf_name"
      continue
    }
    lappend pce_moves [list $name $leaf $taken]
  }
  # A register that no leaf takes gets a chain of one to pce_depth new buffers
  # (ETE_CLOCK_ECO_CELLS, first cell), fed from a net of its own branch above its leaf, the lowest
  # net and the shortest chain first.
  # A source whose slew exceeds pce_source_slew ps is passed over, and one whose other loads come
  # more than pce_source_delay ps later with the chain is refused. The chain's arrival is the
  # source's extracted arrival plus the chain's delay on placement estimates.
  foreach entry $pce_candidates {
    lassign $entry name leaf_name mean found
    if { [lsearch -exact -index 0 $pce_moves $name] >= 0 } {
      continue
    }
    set iterm [[$pce_block findInst $name] findITerm CLK]
    set leaf [$pce_block findNet $leaf_name]
    lassign [[$pce_block findInst $name] getLocation] x y
    set own_slacks [dict get $pce_own $name]
    set own [dict get $own_slacks arrival]
    set chosen ""
    foreach source [unturned_nets_above $iterm] {
      set driver [$source getFirstOutput]
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if { ![dict exists $pce_source_arrival [$source getName]] } {
        continue
      }
      lassign [dict get $pce_source_arrival [$source getName]] source_arrival source_slew
      if { $source_slew > $pce_source_slew } {
        continue
      }
      for { set depth 1 } { $depth <= $pce_depth } { incr depth } {
        set loads {}
        foreach load [$source getITerms] {
          if { [$load getIoType] eq "INPUT" } {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
        estimate_parasitics -placement
        set before [dict create]
        foreach load $loads {
          dict set before $load [get_property [get_pins $load] arrival_max_rise]
        }
        set chain [pce_chain $source $depth $x $y $name pce_try]
        estimate_parasitics -placement
        set shift 0.0
        foreach load $loads {
          set shift [expr { max($shift, [get_property [get_pins $load] arrival_max_rise] - [dict get $before $load]) }]
        }
        set delay [expr { [get_property [get_pins $name/CLK] arrival_max_rise] - [get_property $driver_pin arrival_max_rise] }]
        set slew [get_property [get_pins $name/CLK] slew_max]
        eco_unchain $chain $leaf [list [list $name CLK]]
        set arrival [expr { $source_arrival + $delay }]
        set earlier [expr { $own - $arrival }]
        set verdict [expr { $arrival - $mean <= $pce_goal && $mean - $arrival <= $pce_band && $shift <= $pce_source_delay
          && [dict get $own_slacks in_setup] - $earlier >= $pce_slack
          && [dict get $own_slacks out_hold] - $earlier >= $pce_slack ? "taken" : "refused" }]
        puts $pce_report [format "  %s on %d x %s below %s (%.1f ps, extracted): %.1f ps, other loads up to %.1f ps later, clock slew %.1f ps (SS, estimated): %s" \
          $name $depth [$::pce_master getName] [$source getName] $source_arrival $arrival $shift $slew $verdict]
        if { $verdict eq "taken" } {
          set chosen [list $source $depth]
          break
        }
        if { $arrival > $mean + $pce_band } {
          break
        }
      }
      if { $chosen ne "" } {
        break
      }
    }
    if { $chosen eq "" } {
      puts $pce_report "  $name: no chain taken; left on $leaf_name"
      continue
    }
    lappend pce_chains [list $name $leaf {*}$chosen $x $y]
  }
  # The trial moves are undone, to be made again under incremental routing.
  foreach move $pce_moves {
    lassign $move name leaf net
    set iterm [[$pce_block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# ROUTE
# Moved clock pins need no placement. New chain buffers are placed with every other cell locked,
# after the fillers come out, and the fillers go back around them. The nets that lose or gain a
# pin are routed again.
if { [llength $pce_moves] + [llength $pce_chains] > 0 } {
  global_route -start_incremental
  set touched {}
  foreach move $pce_moves {
    lassign $move name leaf net
    set iterm [[$pce_block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    lappend touched $leaf $net
  }
  if { [llength $pce_chains] > 0 } {
    set fill_masters [eco_fillers_out]
    set new {}
    set index 0
    foreach plan $pce_chains {
      lassign $plan name leaf source depth x y
      lassign [pce_chain $source $depth $x $y $name clkbuf_port_eco_$index] insts nets
      lappend new {*}$insts
      lappend touched $leaf $source {*}$nets
      incr index
    }
    eco_fillers_back $fill_masters $new
  }
  eco_route_touched $touched $pce_drc
} else {
  # Nothing to move: the router's report stands empty.
  close [open $pce_drc w]
}

# ARRIVALS AFTER ROUTING
pce_extract
foreach move [concat $pce_moves $pce_chains] {
  set name [lindex $move 0]
  set net [[[$pce_block findInst $name] findITerm CLK] getNet]
  puts $pce_report [format "%s on %s: %.1f ps, clock slew %.1f ps (SS, extracted)" $name [$net getName] \
    [get_property [get_pins $name/CLK] arrival_max_rise] [get_property [get_pins $name/CLK] slew_max]]
}
foreach clock [dict keys $pce_means] {
  puts $pce_report "$clock after the ECO: [pce_spread $clock]"
}
close $pce_report
utl::info FLW 73 "[llength $pce_moves] late port registers moved onto earlier leaves, [llength $pce_chains] given clock buffers of their own; see port_clock_eco.txt."
