# INPUT PORT ECO ON THE FINISHED TOP
# Sourced by the final stage's first hook (upper_layers.tcl) after the port register clock ECO
# (port_clock_eco.tcl), whose procedures it uses, on the routed top with its fillers.
#
# The engine's input budgets count from the register nearest the mean clock arrival of its
# registers. Timed alone, the top takes that mean over its own registers; timed flat with the four
# slices (make flat-timing), over the slices' registers too, which the top's balance clocks later
# than its own for the paths into them (clock_balance.tcl, step 3). Flat, the input budgets
# therefore start later: in run L09 the paths from pu_rsp_ready read 17.4 ps less slack flat than
# in this stage's own timing, those from fab_fill_valid 9.6 ps less, and 29 of them missed. Here
# every path from a data input port is given ieco_margin ps of setup slack in the top's own timing:
#
# - A clock gate whose enable is short of it gets the cells behind its enable that drive nothing
#   else moved beside it (an inverting gate and an inverter made one non-inverting gate), fed by
#   a new buffer beside their driver, so that the long wire is driven by a strong buffer rather
#   than by the last small gate, and the driver's other loads keep their wire. The change is taken
#   when it gains on placement estimates.
# - The registers on one clock leaf that are short of it get a new clock buffer of their own from
#   that leaf, which clocks them later, if each keeps ieco_keep ps of setup out of it and of hold
#   into it, and stays within ieco_goal ps after its clock's port register mean (sign-off's port
#   skew).
# - Once these are routed, the LVT and RVT cells on the worst path to each end still short are
#   swapped to SLVT where that gains and keeps hold.
#
# Only the new and moved cells are placed, with every other cell locked, and only the nets that
# lose or gain a pin or whose cells moved are routed again. Each change, and the slack of each end
# before and after routing, go to input_port_eco.txt; the router's report,
# 6_input_port_eco_drc.rpt, is held to zero violations by 'make ete_engine-drc'.
set ieco_block [ord::get_db_block]
set ieco_dbu [$ieco_block getDbUnitsPerMicron]
set ieco_report [open $::env(REPORTS_DIR)/input_port_eco.txt w]
set ieco_drc $::env(REPORTS_DIR)/6_input_port_eco_drc.rpt
# The margin is the larger of those and 3.6 ps more.
set ieco_margin 21.0
set ieco_goal 30.0
set ieco_keep 8.0

# The data inputs: every input port but the clocks, the resets and the test controls.
set ieco_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|fclk|rst_n|frst_n|scan_en|test_mode|scan_in)} [get_full_name $port]] } {
    lappend ieco_inputs $port
  }
}

# Ends of the top (not inside a slice's view) on paths from the data inputs under the margin, with
# the worst slack of each; clock gates and registers apart.
proc ieco_short_ends { inputs margin } {
  set ends [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr { [string last / $name] - 1 }]]
    if { $inst eq "" || [string match u_slice_* $inst] } {
      continue
    }
    set slack [get_property $path slack]
    if { ![dict exists $ends $inst] || $slack < [dict get $ends $inst] } {
      dict set ends $inst $slack
    }
  }
  return $ends
}

proc ieco_is_gate { inst } {
  set cell [[ord::get_db_block] findInst $inst]
  return [expr { $cell ne "NULL" && [regexp {^ICG} [[$cell getMaster] getName]] }]
}

proc ieco_pin_slack { name } {
  set slack [get_property [get_pins $name] slack_max]
  return [expr { $slack eq "" ? 1e9 : $slack }]
}

# The input of cell on the worst setup path through it, or "" where no input has one.
proc ieco_worst_input { cell } {
  set worst ""
  set worst_slack 1e9
  foreach iterm [$cell getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    set slack [ieco_pin_slack "[$cell getName]/[[$iterm getMTerm] getName]"]
    if { $slack < $worst_slack } {
      set worst $iterm
      set worst_slack $slack
    }
  }
  return $worst
}

# The cells behind a gate's enable that drive nothing else, walking back along the input with the
# worst slack, last cell first.
proc ieco_enable_cone { gate } {
  set block [ord::get_db_block]
  set cells {}
  set net [[$block findInst $gate] findITerm ENA]
  set net [$net getNet]
  while { $net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL" } {
      break
    }
    lappend cells $cell
    set worst [ieco_worst_input $cell]
    if { $worst eq "" } {
      break
    }
    set net [$worst getNet]
  }
  return $cells
}

# The signal nets of cells.
proc ieco_cell_nets { cells } {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# SHORT ENDS ON THE ROUTED WIRES
# The port register ECO ahead of this one left the design extracted; the wires are extracted again
# so that this ECO stands on its own.
pce_extract
set ieco_before [ieco_short_ends $ieco_inputs $ieco_margin]
set ieco_means [dict create]
set ieco_clock_of [dict create]
foreach clock {clk fclk} {
  set registers [pce_port_registers $clock]
  if { [dict size $registers] > 0 } {
    dict set ieco_means $clock [pce_mean $registers]
  }
  foreach cell [all_registers -clock $clock -cells] {
    dict set ieco_clock_of [get_full_name $cell] $clock
  }
}
dict for {inst slack} $ieco_before {
  puts $ieco_report [format "%s: %.1f ps of setup from a data input, %.1f ps short (SS, extracted)" \
    $inst $slack [expr { $ieco_margin - $slack }]]
}
puts $ieco_report [format "%d ends under %s ps from the data inputs" [dict size $ieco_before] $ieco_margin]

# CLOCK GATES
# Each gate's enable cone is tried beside the gate, fed by a new buffer (BUFx6f, SLVT) beside the
# cone's driver that carries the cone's input there alone, so that the driver's other loads keep
# their wire; where the driver ends a chain of buffers, the new buffer takes its input from the
# chain's first buffer, so that the enable passes one buffer less. A cone of an inverting AND-OR gate and an inverter becomes the one non-inverting
# gate of the same inputs (OAI21 and INV become OA21x2, SLVT), which drives the short wire to the
# enable with a sharp edge. The trial is judged on placement estimates by the worst slack over the
# gate and the other short ends, and kept where that gains.
set ieco_data_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set ieco_clock_master [[ord::get_db] findMaster [lindex $::env(ETE_CLOCK_ECO_CELLS) 0]]
if { $ieco_data_master eq "NULL" || $ieco_clock_master eq "NULL" } {
  error "input port ECO: a buffer master is missing"
}

proc ieco_worst { ends } {
  set worst 1e9
  foreach name $ends {
    if { [ieco_is_gate $name] } {
      set worst [expr { min($worst, [ieco_pin_slack $name/ENA]) }]
      continue
    }
    foreach pin [get_pins $name/*] {
      if { [get_property $pin direction] eq "input" && ![get_property $pin is_register_clock] } {
        set worst [expr { min($worst, [ieco_pin_slack [get_full_name $pin]]) }]
      }
    }
  }
  return $worst
}

# The pin where the cone takes its input: the worst input of its first cell.
proc ieco_cone_input { cone } {
  return [ieco_worst_input [lindex $cone end]]
}

# The non-inverting twin of a cone of an inverting gate and an inverter, or NULL.
proc ieco_twin { cone } {
  if { [llength $cone] != 2 || ![regexp {^INV} [[[lindex $cone 0] getMaster] getName]]
       || ![regexp {^(OAI|AOI|NAND|NOR)([0-9]+)x} [[[lindex $cone 1] getMaster] getName] -> kind size] } {
    return NULL
  }
  set twin [[ord::get_db] findMaster "[dict get {OAI OA AOI AO NAND AND NOR OR} $kind]${size}x2_ASAP7_75t_SL"]
  if { $twin eq "NULL" } {
    return NULL
  }
  foreach iterm [[lindex $cone 1] getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$twin findMTerm [[$iterm getMTerm] getName]] eq "NULL" } {
      return NULL
    }
  }
  return $twin
}

# The twin at x y takes the inputs of the cone's first cell and the output of its last; the cone
# stays, its last cell's output undriven. Returns the twin.
proc ieco_merge { cone twin_master x y name } {
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block $twin_master $name]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  foreach iterm [[lindex $cone 1] getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [[lindex $cone 0] findITerm Y]
  set net [$output getNet]
  $output disconnect
  [$twin findITerm Y] connect $net
  return $twin
}

proc ieco_unmerge { cone twin } {
  set net [[$twin findITerm Y] getNet]
  odb::dbInst_destroy $twin
  [[lindex $cone 0] findITerm Y] connect $net
}

set ieco_short [dict keys $ieco_before]
set ieco_gate_fixes {}
set ieco_index 0
dict for {inst slack} $ieco_before {
  if { ![ieco_is_gate $inst] } {
    continue
  }
  set cone [ieco_enable_cone $inst]
  if { [llength $cone] == 0 } {
    puts $ieco_report "  gate $inst: no cell behind its enable drives it alone"
    continue
  }
  set input [ieco_cone_input $cone]
  set source [$input getNet]
  # The trial's chain takes the cone's input pin from this net and gives it back to it: the walk
  # up a chain of buffers below moves the chain's source, not the pin's net.
  set pin_net $source
  set driver [[$source getFirstOutput] getInst]
  set beside [$driver getLocation]
  # Behind a chain of buffers, the new buffer is fed from the output of the chain's first one, and
  # the buffers after it are left to their other loads.
  while { [regexp {^BUF} [[$driver getMaster] getName]] } {
    set up [[$driver findITerm A] getNet]
    if { $up eq "NULL" || [$up getFirstOutput] eq "NULL" || ![regexp {^BUF} [[[[$up getFirstOutput] getInst] getMaster] getName]] } {
      break
    }
    set source $up
    set driver [[$up getFirstOutput] getInst]
  }
  set twin_master [ieco_twin $cone]
  estimate_parasitics -placement
  set gate_before [ieco_pin_slack $inst/ENA]
  set worst_before [ieco_worst $ieco_short]
  lassign [[$ieco_block findInst $inst] getLocation] gate_x gate_y
  set homes {}
  if { $twin_master ne "NULL" } {
    set twin [ieco_merge $cone $twin_master $gate_x $gate_y ieco_try_twin]
    set pin [list [$twin getName] [[$input getMTerm] getName]]
    set change "[join [lmap cell $cone { $cell getName }] ", "] made one [$twin_master getName] beside it"
  } else {
    foreach cell $cone {
      lappend homes [list $cell {*}[$cell getLocation]]
      $cell setLocation $gate_x $gate_y
    }
    set pin [list [[$input getInst] getName] [[$input getMTerm] getName]]
    set change "[join [lmap cell $cone { $cell getName }] ", "] moved beside it"
  }
  set chain [eco_buffer_chain $ieco_data_master $source 1 [list $beside] [list $pin] ieco_try]
  estimate_parasitics -placement
  set gate_after [ieco_pin_slack $inst/ENA]
  set worst_after [ieco_worst $ieco_short]
  eco_unchain $chain $pin_net [list $pin]
  if { $twin_master ne "NULL" } {
    ieco_unmerge $cone $twin
  }
  foreach home $homes {
    lassign $home cell x y
    $cell setLocation $x $y
  }
  set verdict [expr { $gate_after > $gate_before && $worst_after >= $worst_before ? "taken" : "refused" }]
  puts $ieco_report [format "  gate %s: %s, fed by a %s from the output of %s; enable %.1f ps, %.1f ps with the change, worst short end %.1f ps, %.1f ps with it (SS, estimated): %s" \
    $inst $change [$ieco_data_master getName] [$driver getName] $gate_before $gate_after $worst_before $worst_after $verdict]
  if { $verdict eq "taken" } {
    lappend ieco_gate_fixes [list $gate_x $gate_y $cone $twin_master $source $beside \
      [[$input getMTerm] getName] $ieco_index]
    incr ieco_index
  }
}

# REGISTERS
# The short registers on each leaf get one new clock buffer (ETE_CLOCK_ECO_CELLS, first cell) of
# their own, fed from that leaf and placed among them. The group is judged on placement estimates:
# every register of it must keep ieco_keep ps of setup out of it and of hold into it after its
# clock comes later (the late arrival for setup, the early one, at the fast corner, for hold), and
# stay within ieco_goal ps after its clock's port register mean; a register
# that doesn't is taken out of the group, and the trial made again.
set ieco_groups [dict create]
dict for {name slack} $ieco_before {
  if { [ieco_is_gate $name] } {
    continue
  }
  set iterm [[$ieco_block findInst $name] findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  if { ![dict exists $ieco_clock_of $name] || ![dict exists $ieco_means [dict get $ieco_clock_of $name]] } {
    puts $ieco_report "  $name: no clock with port registers; left as it is"
    continue
  }
  dict lappend ieco_groups [[$iterm getNet] getName] $name
}
# Slacks and arrivals on the extracted wires; each trial's delay on placement estimates.
pce_extract
set ieco_register_slacks [dict create]
foreach names [dict values $ieco_groups] {
  foreach name $names {
    dict set ieco_register_slacks $name [pce_slacks $name]
    dict set ieco_register_slacks $name arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  }
}
estimate_parasitics -placement
foreach names [dict values $ieco_groups] {
  foreach name $names {
    dict set ieco_register_slacks $name estimated [get_property [get_pins $name/CLK] arrival_max_rise]
    dict set ieco_register_slacks $name estimated_early [get_property [get_pins $name/CLK] arrival_min_rise]
  }
}
set ieco_register_fixes {}
dict for {leaf_name names} $ieco_groups {
  set leaf [$ieco_block findNet $leaf_name]
  while { [llength $names] > 0 } {
    set xs 0.0
    set ys 0.0
    foreach name $names {
      lassign [[$ieco_block findInst $name] getLocation] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    set at [list [expr { round($xs / [llength $names]) }] [expr { round($ys / [llength $names]) }]]
    set pins [lmap name $names { list $name CLK }]
    set chain [eco_buffer_chain $ieco_clock_master $leaf 1 [list $at] $pins ieco_try]
    estimate_parasitics -placement
    set refused ""
    set refused_by 1e9
    set lines {}
    foreach name $names {
      set slacks [dict get $ieco_register_slacks $name]
      set later [expr { [get_property [get_pins $name/CLK] arrival_max_rise] - [dict get $slacks estimated] }]
      set later_early [expr { [get_property [get_pins $name/CLK] arrival_min_rise] - [dict get $slacks estimated_early] }]
      set arrival [expr { [dict get $slacks arrival] + $later }]
      set mean [dict get $ieco_means [dict get $ieco_clock_of $name]]
      set left [expr { min([dict get $slacks out_setup] - $later, [dict get $slacks in_hold] - $later_early,
        $ieco_goal - ($arrival - $mean)) - $ieco_keep }]
      lappend lines [format "    %s %.1f ps short: %.1f ps later, %.1f ps after the mean, %.1f ps out, %.1f ps hold in" \
        $name [expr { $ieco_margin - [dict get $ieco_before $name] }] $later [expr { $arrival - $mean }] \
        [expr { [dict get $slacks out_setup] - $later }] [expr { [dict get $slacks in_hold] - $later_early }]]
      if { $left < $refused_by } {
        set refused_by $left
        set refused $name
      }
    }
    eco_unchain $chain $leaf $pins
    set verdict [expr { $refused_by >= 0 ? "taken" : "refused" }]
    puts $ieco_report [format "  %d registers of %s on a %s of their own (SS, estimated): %s" \
      [llength $names] $leaf_name [$ieco_clock_master getName] $verdict]
    puts $ieco_report [join $lines \n]
    if { $verdict eq "taken" } {
      lappend ieco_register_fixes [list $leaf $at $names]
      break
    }
    set names [lsearch -all -inline -not -exact $names $refused]
  }
}

# ROUTE
# New and moved cells are placed with every other cell locked, after the fillers come out, and
# the fillers go back around them. The nets that lose or gain a pin, or whose cells moved, are
# routed again.
if { [llength $ieco_gate_fixes] + [llength $ieco_register_fixes] > 0 } {
  global_route -start_incremental
  set fill_masters [eco_fillers_out]
  set placed {}
  set touched {}
  foreach fix $ieco_gate_fixes {
    lassign $fix x y cone twin_master source at terminal index
    lappend touched {*}[ieco_cell_nets $cone]
    if { $twin_master ne "NULL" } {
      # The cone's inner net and cells go; the twin takes its inputs and output.
      set twin [ieco_merge $cone $twin_master $x $y ieco_enable_gate_$index]
      set inner [[[lindex $cone 1] findITerm Y] getNet]
      foreach cell $cone {
        odb::dbInst_destroy $cell
      }
      odb::dbNet_destroy $inner
      lappend placed $twin
      set pin [list [$twin getName] $terminal]
      set touched [lsearch -all -inline -not -exact $touched $inner]
    } else {
      foreach cell $cone {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend placed $cell
      }
      set pin [list [[lindex $cone end] getName] $terminal]
    }
    lassign [eco_buffer_chain $ieco_data_master $source 1 [list $at] [list $pin] ieco_enable_$index] insts nets
    lappend placed {*}$insts
    lappend touched $source {*}$nets
  }
  set index 0
  foreach fix $ieco_register_fixes {
    lassign $fix leaf at names
    lassign [eco_buffer_chain $ieco_clock_master $leaf 1 [list $at] [lmap name $names { list $name CLK }] \
      clkbuf_input_eco_$index] insts nets
    lappend placed {*}$insts
    lappend touched $leaf {*}$nets
    incr index
  }
  eco_fillers_back $fill_masters $placed
  foreach cell $placed {
    lassign [$cell getLocation] x y
    puts $ieco_report [format "  %s (%s) placed at %.3f %.3f um" [$cell getName] [[$cell getMaster] getName] \
      [expr { double($x) / $ieco_dbu }] [expr { double($y) / $ieco_dbu }]]
  }
  eco_route_touched $touched $ieco_drc
} else {
  # Nothing to change: the router's report stands empty.
  close [open $ieco_drc w]
}

# THRESHOLD SWAP
# On the routed and extracted wires, the LVT and RVT cells on the worst path to each end still
# short become the same cell in SLVT, which has the same outline and pins, so no wire changes. A
# swap is kept if every end that the cell reaches keeps ieco_keep ps of hold, or as much as it had.
pce_extract

# The cells on the worst setup path to pin, from the end back to a port or a register.
proc ieco_path_cells { pin } {
  set block [ord::get_db_block]
  set cells {}
  set name $pin
  while { 1 } {
    set net [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    set net [$net getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock] } {
      break
    }
    lappend cells $cell
    set next [ieco_worst_input $cell]
    if { $next eq "" } {
      break
    }
    set name "[$cell getName]/[[$next getMTerm] getName]"
  }
  return $cells
}

proc ieco_fanout_hold { cell } {
  set worst 1e9
  set outputs {}
  foreach iterm [$cell getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend outputs "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach end [get_fanout -from [get_pins $outputs] -endpoints_only -flat] {
    set slack [get_property $end slack_min]
    if { $slack ne "" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

set ieco_swaps 0
dict for {inst slack} [ieco_short_ends $ieco_inputs $ieco_margin] {
  set end [expr { [ieco_is_gate $inst] ? "$inst/ENA" : "$inst/D" }]
  if { [get_pins -quiet $end] eq "" } {
    continue
  }
  foreach cell [ieco_path_cells $end] {
    set master [[$cell getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] } {
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if { $faster eq "NULL" } {
      continue
    }
    set hold_before [ieco_fanout_hold $cell]
    set setup_before [ieco_pin_slack $end]
    $cell swapMaster $faster
    set hold_after [ieco_fanout_hold $cell]
    set setup_after [ieco_pin_slack $end]
    set verdict [expr { $setup_after > $setup_before && $hold_after >= min($hold_before, $ieco_keep) ? "kept" : "undone" }]
    puts $ieco_report [format "  %s on the path to %s: %s to %s, setup %.1f to %.1f ps, hold beyond it %.1f to %.1f ps (SS and FF, extracted): %s" \
      [$cell getName] $end $master [$faster getName] $setup_before $setup_after $hold_before $hold_after $verdict]
    if { $verdict eq "kept" } {
      incr ieco_swaps
    } else {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
if { $ieco_swaps > 0 } {
  global_connect
}

# SLACK AFTER ROUTING
set ieco_after [ieco_short_ends $ieco_inputs $ieco_margin]
dict for {inst slack} $ieco_before {
  set now [expr { [dict exists $ieco_after $inst] ? [format %.1f [dict get $ieco_after $inst]] : "over $ieco_margin" }]
  puts $ieco_report [format "%s: %.1f ps before, %s ps after the ECO (SS, extracted)" $inst $slack $now]
}
dict for {inst slack} $ieco_after {
  if { ![dict exists $ieco_before $inst] } {
    puts $ieco_report [format "%s: over %s ps before, %.1f ps after the ECO (SS, extracted)" $inst $ieco_margin $slack]
  }
}
foreach clock [dict keys $ieco_means] {
  puts $ieco_report "$clock after the ECO: [pce_spread $clock]"
}
puts $ieco_report [format "%d ends under %s ps after the ECO" [dict size $ieco_after] $ieco_margin]
close $ieco_report
utl::info FLW 74 "[llength $ieco_gate_fixes] clock gates given their enable cells beside them, [llength $ieco_register_fixes] groups of registers given a clock buffer of their own, $ieco_swaps cells swapped to SLVT; see input_port_eco.txt."
