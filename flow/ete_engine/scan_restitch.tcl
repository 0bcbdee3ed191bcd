# Chains are stitched again once the clock tree stands, in the order in which a walk down the tree
# meets the flops, so that consecutive flops share a leaf or a branch close above it. A shift hop
# then sees little skew and derated clock path, and needs no hold buffer. Stitched by place before
# the tree, most hops joined flops whose clock paths parted near the root. The chains keep the
# first stitching's ports, lengths and order from west to east.
source $::env(ETE_ROOT)/flow/clock_source.tcl

set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

# TREE WALK
# The flops below a clock net, and their mean place, for every net of the tree once.
proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc tree_output { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc sinks_of { net } {
  set flops {}
  set branches {}
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    if { [string match SDFH* [[$inst getMaster] getName]] && $pin_name eq "CLK" } {
      if { [info exists ::scan_member([$inst getName])] } {
        lappend flops $inst
      }
    } elseif { [is_tree_cell $inst] && $pin_name in {A CLK} } {
      set output [tree_output $inst]
      if { $output ne "NULL" } {
        lappend branches $output
      }
    }
  }
  return [list $flops $branches]
}

proc subtree { net } {
  upvar #0 scan_below below scan_centre centre
  set key [$net getName]
  if { [info exists below($key)] } {
    return $below($key)
  }
  lassign [sinks_of $net] found branches
  foreach branch $branches {
    lappend found {*}[subtree $branch]
  }
  set x 0.0
  set y 0.0
  foreach inst $found {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  if { $found ne {} } {
    set centre($key) [list [expr { $x / [llength $found] }] [expr { $y / [llength $found] }]]
  }
  set below($key) $found
  return $found
}

# A step east or west costs ETE_SCAN_ACROSS times a step north or south, because the strip's
# east-west tracks are the ones that global routing runs out of.
proc distance { from to } {
  return [expr { $::env(ETE_SCAN_ACROSS) * abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc nearest { items places } {
  upvar #0 scan_cursor cursor
  set best 0
  set best_distance 1e18
  for { set index 0 } { $index < [llength $items] } { incr index } {
    set gap [distance $cursor [lindex $places $index]]
    if { $gap < $best_distance } {
      set best $index
      set best_distance $gap
    }
  }
  return $best
}

# The flops on a net are taken nearest first from the last one. Branches follow, nearest first,
# each walked whole before the next.
proc walk { net } {
  upvar #0 scan_centre centre scan_cursor cursor scan_order order
  lassign [sinks_of $net] flops branches
  while { $flops ne {} } {
    set index [nearest $flops [lmap inst $flops { $inst getLocation }]]
    set inst [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend order $inst
    set cursor [$inst getLocation]
  }
  set kept {}
  foreach branch $branches {
    if { [info exists centre([$branch getName])] } {
      lappend kept $branch
    }
  }
  set branches $kept
  while { $branches ne {} } {
    set index [nearest $branches [lmap branch $branches { set centre([$branch getName]) }]]
    set branch [lindex $branches $index]
    set branches [lreplace $branches $index $index]
    walk $branch
  }
}

# OLD CHAIN ENDS
# Each scan input reaches its first flop through the buffers that repair put on the port's wire;
# the last net of those buffers is kept for the new first flop. Each scan output is driven from
# its last flop through such buffers too, and the first of them is moved to the new last flop.
proc head_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if { $next eq "" } {
      return $net
    }
    set net $next
  }
  utl::error FLW 60 "The wire from $port passes too many buffers."
}

proc tail_pin { port } {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  set pin [list port $term]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $pin
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
      return $pin
    }
    set pin [list buffer [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 61 "The wire to $port passes too many buffers."
}

proc term_place { term } {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc head_place { net } {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    return [[$driver getInst] getLocation]
  }
  return [term_place [lindex [$net getBTerms] 0]]
}

proc tail_place { tail } {
  lassign $tail kind pin
  if { $kind eq "buffer" } {
    return [[$pin getInst] getLocation]
  }
  return [term_place $pin]
}

# FLOPS BY CLOCK
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    lappend flops($source) $inst
    incr flop_count
  }
}

# CHAIN ENDS BEFORE
foreach { clock first last } $::env(SCAN_CHAINS) {
  for { set port $first } { $port <= $last } { incr port } {
    set heads($port) [head_net "scan_in\[$port\]"]
    set tails($port) [tail_pin "scan_out\[$port\]"]
  }
}

# SHIFT INPUTS FREED
# Every scan input leaves its net. Repair buffers that then drive nothing go too.
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
  }
}
set kept_nets {}
foreach port [array names heads] {
  lappend kept_nets [$heads($port) getName]
}
foreach port [array names tails] {
  lassign $tails($port) kind pin
  if { $kind eq "buffer" } {
    $pin disconnect
  } else {
    set net [$pin getNet]
    $pin disconnect
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
set removed 0
set pending 1
while { $pending } {
  set pending 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    if { $output ne "NULL" && ([$output getSigType] ne "SIGNAL" || [$output getName] in $kept_nets) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
    set pending 1
  }
}

# CHAINS
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set stitched 0
set port_wire 0
foreach { clock first last } $::env(SCAN_CHAINS) {
  if { ![info exists flops($clock)] } {
    utl::error FLW 62 "Chains $first to $last are given to $clock, which clocks no scan flop."
  }
  set count [expr { $last - $first + 1 }]
  set total [llength $flops($clock)]
  set members {}
  foreach inst $flops($clock) {
    lappend members [list $inst [lindex [$inst getLocation] 0]]
  }
  set members [lmap entry [lsort -integer -index 1 $members] { lindex $entry 0 }]
  unset flops($clock)

  # The walk runs column by column, each column holding the flops of ETE_SCAN_COLUMN chains in
  # order of x, so that no shift hop crosses more than its own column. Walked over the whole
  # strip, the hops crossed the middle of the strip up to seven times as often as chains
  # stitched by place.
  set columns [expr { max(1, $count / $::env(ETE_SCAN_COLUMN)) }]
  set ::scan_order {}
  set ::scan_cursor {0 0}
  set root [[$block findBTerm $clock] getNet]
  for { set column 0 } { $column < $columns } { incr column } {
    array unset ::scan_member
    foreach inst [lrange $members [expr { $column * $total / $columns }] [expr { ($column + 1) * $total / $columns - 1 }]] {
      set ::scan_member([$inst getName]) 1
    }
    array unset ::scan_below
    array unset ::scan_centre
    subtree $root
    walk $root
  }
  set order $::scan_order
  if { [llength $order] != $total } {
    utl::error FLW 63 "The walk down the $clock tree met [llength $order] of $total scan flops."
  }
  if { $total > $count * $limit } {
    utl::warn FLW 64 "$total flops on $clock do not fit $count chains of $limit."
  }
  set runs {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set run [lrange $order [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]
    set x 0.0
    foreach inst $run {
      set x [expr { $x + [lindex [$inst getLocation] 0] }]
    }
    lappend runs [list [expr { $x / [llength $run] }] $run]
  }

  # The runs, west to east, are cut again at the lengths that the first stitching gave each port,
  # so that the table of chain lengths holds for the placed netlist and for this one.
  set sequence [concat {*}[lmap entry [lsort -real -index 0 $runs] { lindex $entry 1 }]]
  for { set port $first } { $port <= $last } { incr port } {
    set chain [expr { $port - $first }]
    set run [lrange $sequence [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]

    # Each run starts at the end nearer the wire from its scan input.
    set head [head_place $heads($port)]
    set tail [tail_place $tails($port)]
    set forward [expr { [distance $head [[lindex $run 0] getLocation]] + [distance [[lindex $run end] getLocation] $tail] }]
    set backward [expr { [distance $head [[lindex $run end] getLocation]] + [distance [[lindex $run 0] getLocation] $tail] }]
    if { $backward < $forward } {
      set run [lreverse $run]
    }
    set first_place [[lindex $run 0] getLocation]
    set last_place [[lindex $run end] getLocation]
    set port_wire [expr { $port_wire + abs([lindex $head 0] - [lindex $first_place 0]) + abs([lindex $head 1] - [lindex $first_place 1])
      + abs([lindex $tail 0] - [lindex $last_place 0]) + abs([lindex $tail 1] - [lindex $last_place 1]) }]

    # A chain must not end on the first stage of a synchronizer, whose output only the second
    # stage may read.
    set end [expr { [llength $run] - 1 }]
    while { $end > 0 && [string match *first_stage* [[lindex $run $end] getName]] } {
      incr end -1
    }
    if { $end != [llength $run] - 1 } {
      set tail [lindex $run $end]
      set run [concat [lreplace $run $end $end] [list $tail]]
    }

    set previous $heads($port)
    foreach inst $run {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      incr stitched
    }
    [lindex $tails($port) 1] connect $previous
    puts $report "$port $clock [llength $run] [[lindex $run 0] getName] [[lindex $run end] getName]"
  }
}
close $report

foreach clock [array names flops] {
  utl::error FLW 65 "[llength $flops($clock)] scan flops on $clock have no chain."
}
if { $stitched != $flop_count } {
  utl::error FLW 66 "$stitched of $flop_count scan flops stitched."
}
utl::info FLW 67 [format "Scan chains stitched again along the clock tree, %.0f um from the chain ends to the port wires,\
  %d buffers left without loads removed." [expr { $port_wire / double([$block getDbUnitsPerMicron]) }] $removed]
