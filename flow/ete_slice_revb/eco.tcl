foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ETE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(ETE_THREADS)
source $::env(ETE_ROOT)/flow/clock_source.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ETE_REPORTS)

# Names in the database carry escaped brackets, the netlists' do not.
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 201 "The patch names net $name, which the database lacks."
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 202 "The patch names instance $name, which the database lacks."
  }
  return $inst
}

# FILLERS OUT
# The fillers are noted and taken out, so that the new cells find free sites. Those that no new
# cell overlaps go back in their old places after routing.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set filler_masters [lsort -unique [lmap filler $fillers { lindex $filler 1 }]]
remove_fillers

source $::env(ETE_ROOT)/flow/pre_global_route.tcl
global_route -start_incremental

# PATCH
set new_insts {}
set new_flops {}
set new_names {}
set touched_nets {}
set swept_nets {}

proc connect_pins { inst pins } {
  foreach { pin name } $pins {
    set net [find_net $name]
    set term [$inst findITerm $pin]
    if { $term eq "NULL" } {
      utl::error FLW 203 "[$inst getName] has no pin $pin."
    }
    $term connect $net
    lappend ::touched_nets $net
  }
}

proc eco_net { name } {
  odb::dbNet_create $::block $name
}

proc eco_cell { name master pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  connect_pins $inst $pins
  lappend ::new_insts $inst
  dict set ::new_names $name 1
}

proc eco_flop { name master pins } {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  connect_pins $inst $pins
  lappend ::new_insts $inst
  lappend ::new_flops $inst
  dict set ::new_names $name 1
}

proc eco_connect { inst_name pin name } {
  connect_pins [find_inst $inst_name] [list $pin $name]
}

proc eco_reconnect { inst_name pin name } {
  set term [[find_inst $inst_name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  lappend ::swept_nets $old
  lappend ::touched_nets $old
  connect_pins [$term getInst] [list $pin $name]
}

proc eco_port { port name } {
  set term [$::block findBTerm $port]
  set old [$term getNet]
  $term disconnect
  $term connect [find_net $name]
  lappend ::swept_nets $old
  lappend ::touched_nets $old [find_net $name]
}

source $::env(ETE_PATCH)
utl::info FLW 204 "Patch: [llength $new_insts] cells added, [llength $new_flops] of them flops."

# SWEEP
# Logic that drove only the replaced inputs is removed, back to the first cell that still
# drives something else.
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $swept_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [catch { $net getName }] || [has_loads $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]] } {
    continue
  }
  set dead 1
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]] } {
      set dead 0
    }
  }
  if { !$dead } {
    continue
  }
  set inputs {}
  foreach term [$inst getITerms] {
    set pin_net [$term getNet]
    if { $pin_net eq "NULL" } {
      continue
    }
    if { [$term isInputSignal] } {
      lappend inputs $pin_net
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  foreach term [$inst getITerms] {
    set pin_net [$term getNet]
    if { $pin_net ne "NULL" && [$term isOutputSignal] } {
      $term disconnect
      odb::dbNet_destroy $pin_net
    }
  }
  odb::dbInst_destroy $inst
  foreach pin_net $inputs {
    lappend touched_nets $pin_net
    lappend queue $pin_net
  }
}
set report [open $reports/revb_removed.txt w]
puts $report [join $removed \n]
close $report
utl::info FLW 205 "Sweep: [llength $removed] cells removed."

# PLACEMENT OF THE NEW CELLS
# Each new cell starts where the half-perimeter of its nets is least, at the median of the
# ends of their bounding boxes, in rounds so that cells between new cells follow their
# neighbours, and is then legalized with every other cell locked. A mean of the pins would let
# a net of many loads pull the cell far from the weak driver of a net of few.
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set located {}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { ![dict exists $new_names [$neighbour getName]] || [dict exists $located [$neighbour getName]] } {
          lappend points [inst_center $neighbour]
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      if { [llength $points] == 0 } {
        continue
      }
      set net_xs [lsort -integer [lmap point $points { lindex $point 0 }]]
      set net_ys [lsort -integer [lmap point $points { lindex $point 1 }]]
      lappend xs [lindex $net_xs 0] [lindex $net_xs end]
      lappend ys [lindex $net_ys 0] [lindex $net_ys end]
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr { [llength $xs] / 2 }]
    set x [expr { ([lindex $xs [expr { $middle - 1 }]] + [lindex $xs $middle]) / 2 }]
    set y [expr { ([lindex $ys [expr { $middle - 1 }]] + [lindex $ys $middle]) / 2 }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set located [$inst getName] 1
  }
}
foreach inst $new_insts {
  if { ![dict exists $located [$inst getName]] } {
    utl::error FLW 206 "[$inst getName] connects to nothing placed."
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK LEAVES
# Each new flop joins the nearest leaf of the built tree that keeps at most ETE_LEAF_SINKS sinks,
# so that no leaf grows past the tree's largest and no clock buffer is added.
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf* [$inst getName]] } {
    set net [[$inst findITerm Y] getNet]
    lappend leaves [list $net {*}[inst_center $inst]]
    set sinks([$net getName]) [expr { [llength [$net getITerms]] - 1 }]
  }
}
set clock_report [open $reports/revb_clock_leaves.txt w]
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if { $sinks([$net getName]) >= $::env(ETE_LEAF_SINKS) } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  if { $best eq "" } {
    utl::error FLW 207 "No clock leaf has room for [$flop getName]."
  }
  set net [lindex $best 0]
  [$flop findITerm CLK] connect $net
  incr sinks([$net getName])
  lappend touched_nets $net
  puts $clock_report [format "%s %s %.1f um %d sinks" [$flop getName] [$net getName] \
    [expr { [lindex $best 1] / double($dbu) }] $sinks([$net getName])]
}
close $clock_report

# SCAN CHAINS
# Links of a chain may pass port and hold buffers and inverter pairs, clock inverters among them. Each new flop goes into the chain of the
# nearest scan flop, directly ahead of it, while that chain stays within the limit and takes
# at most ETE_CHAIN_ADDITIONS new flops.
proc chain_successor { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$current getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach term [$current getBTerms] {
      if { [string match scan_out* [$term getName]] } {
        lappend found [$term getName]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set chains {}
  foreach term [$::block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> port] } {
      continue
    }
    set members {}
    set next [chain_successor [$term getNet]]
    while { [llength $next] == 1 && ![string match scan_out* [lindex $next 0]] } {
      lappend members [lindex $next 0]
      set next [chain_successor [output_net [lindex $next 0]]]
      if { [llength $members] > 10000 } {
        utl::error FLW 208 "Chain $port does not end."
      }
    }
    if { [llength $next] != 1 || [lindex $next 0] ne "scan_out\[$port\]" } {
      utl::error FLW 209 "Chain $port ends on [expr { $next eq "" ? "nothing" : $next }]."
    }
    dict set chains $port $members
  }
  return $chains
}

set chains [trace_chains]
set chain_of {}
dict for { port members } $chains {
  foreach member $members {
    dict set chain_of [$member getName] $port
  }
  set length($port) [llength $members]
  set added($port) 0
}

set scan_report [open $reports/revb_scan_insertions.txt w]
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set best ""
  dict for { name port } $chain_of {
    if { $length($port) >= $::env(SCAN_CHAIN_LIMIT) || $added($port) >= $::env(ETE_CHAIN_ADDITIONS) } {
      continue
    }
    set neighbour [$block findInst $name]
    lassign [inst_center $neighbour] neighbour_x neighbour_y
    set distance [expr { abs($neighbour_x - $x) + abs($neighbour_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $neighbour $distance $port]
    }
  }
  if { $best eq "" } {
    utl::error FLW 210 "No scan chain has room for [$flop getName]."
  }
  lassign $best neighbour distance port

  # The new flop takes over the neighbour's scan input, and the neighbour reads the new flop.
  set scan_in [$neighbour findITerm SI]
  set source [$scan_in getNet]
  $scan_in disconnect
  set flop_output [output_net $flop]
  $scan_in connect $flop_output
  [$flop findITerm SI] connect $source
  set enable [[$neighbour findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  lappend touched_nets $source $flop_output $enable
  dict set chain_of [$flop getName] $port
  incr length($port)
  incr added($port)
  puts $scan_report [format "%s chain %d ahead of %s %.1f um" [$flop getName] $port [$neighbour getName] \
    [expr { $distance / double($dbu) }]]
}
close $scan_report

# The report has the stitching step's form, which the scan flush reads.
set chains [trace_chains]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set report [open $reports/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach port [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $port]
  incr chained [llength $members]
  if { [llength $members] > $::env(SCAN_CHAIN_LIMIT) } {
    utl::error FLW 211 "Chain $port has [llength $members] flops."
  }
  puts $report "$port clk [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
if { $chained != $scan_flops } {
  utl::error FLW 212 "$chained flops on the chains, $scan_flops scan flops in the design."
}
utl::info FLW 213 "Scan: $chained flops on [dict size $chains] chains."

# ROUTING
# The nets that gained or lost a pin lose their wires and are routed again.
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if { [catch { $net getName }] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 214 "$destroyed nets left for routing again."
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# TIMING REPAIR
# The patch's cells come from a synthesis that took the clock as relaxed, and its adder path
# misses by about 70 ps on the routed wires. A repair that starts far from its target gives up,
# so the extracted design is repaired at periods that step down to the clock's own, sizing the
# new cells alone. The read-back paths stay far behind until the slew repair below buffers their
# long nets, so the stepped repair sets them apart and its logged worst slack is theirs. Cells
# stay where they are, and only the new and resized ones are legalized.
set spef $reports/revb_repair.spef
extract_parasitics -ext_model_file $::env(ETE_RCX_RULES)
write_spef $spef
read_spef $spef
set_dont_use $::env(ETE_DONT_USE)
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
set period [get_property [get_clocks clk] period]
# Cells beyond ETE_REPAIR_REACH um of every new cell are locked, so that the repair can make
# room for larger cells only next to the patch.
set reach [expr { $::env(ETE_REPAIR_REACH) * $dbu }]
set near {}
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  dict set near "[expr { $x / $reach }] [expr { $y / $reach }]" 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [inst_center $inst] x y
  set column [expr { $x / $reach }]
  set row [expr { $y / $reach }]
  set free 0
  foreach dx { -1 0 1 } {
    foreach dy { -1 0 1 } {
      if { [dict exists $near "[expr { $column + $dx }] [expr { $row + $dy }]"] } {
        set free 1
      }
    }
  }
  if { !$free } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set location_before([$inst getName]) "$x $y"
}
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE" } {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# SLEW REPAIR
# The first read-back cells of SLICE_CFG[7:4] sit beside the select terms of the configuration
# unit, about 110 um north of the installs count, whose scan flop and small inverters drive
# them. Those nets get buffers, with revision A's cells still held, ahead of the timing repair:
# left for after it, their slew held every step of it at the read-back, and the repair changed
# nothing on the compare.
repair_design -slew_margin $::env(ETE_SLEW_MARGIN)
foreach step $::env(ETE_REPAIR_STEPS) {
  create_clock -name clk -period [expr { $period + $step }] [get_ports clk]
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $::env(ETE_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_buffering
  utl::info FLW 216 [format "Repair at %.0f ps: worst slack %.1f ps." [expr { $period + $step }] \
    [expr { [sta::worst_slack_cmd max] * 1e12 }]]
}
read_sdc $::env(ETE_SDC)
set_propagated_clock [all_clocks]
unset_dont_touch [get_cells $held]

# The last repair at the clock's own period may resize revision A's cells next to the patch.
repair_timing -setup -setup_margin $::env(ETE_FINAL_MARGIN) -skip_cell_moves -skip_placing_again -skip_buffering
utl::info FLW 219 [format "Final repair: worst slack %.1f ps." [expr { [sta::worst_slack_cmd max] * 1e12 }]]

set repaired {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists location_before($name)] && $location_before($name) ne [$inst getLocation] &&
       ![dict exists $new_names $name] } {
    incr moved
  }
  if { ![info exists master_before($name)] } {
    lappend new_insts $inst
    dict set new_names $name 1
    lappend repaired "added $name [[$inst getMaster] getName]"
  } elseif { $master_before($name) ne [[$inst getMaster] getName] } {
    dict set new_names $name 1
    lappend repaired "resized $name $master_before($name) [[$inst getMaster] getName]"
  }
}
set report [open $reports/revb_repair.txt w]
puts $report [join $repaired \n]
close $report
utl::info FLW 217 "Repair: [llength $repaired] cells added or resized, $moved others moved."

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $new_names [$inst getName]] } {
    $inst setPlacementStatus PLACED
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set destroyed 0
foreach name [dict keys $new_names] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
utl::info FLW 218 "$destroyed nets of the repaired cells left for routing again."
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILLERS BACK
# Old fillers return where no cell stands now, and new fillers close the gaps that are left.
set bin [expr { 4 * $dbu }]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for { set column [expr { [$box xMin] / $bin }] } { $column <= [$box xMax] / $bin } { incr column } {
    for { set row [expr { [$box yMin] / $bin }] } { $row <= [$box yMax] / $bin } { incr row } {
      dict lappend occupied "$column $row" $box
    }
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set clash 0
  foreach key [list "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" \
                   "[expr { [$box xMax] / $bin }] [expr { [$box yMax] / $bin }]"] {
    if { ![dict exists $occupied $key] } {
      continue
    }
    foreach other [dict get $occupied $key] {
      if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
           [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
        set clash 1
        break
      }
    }
  }
  if { $clash } {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix FILLER_REVB_ $filler_masters
global_connect
utl::info FLW 215 "Fillers: $restored of [llength $fillers] back in place."
check_placement -verbose

write_db $::env(ETE_OUT_DB)
