# Chains are stitched once the first global placement has put every flop near its logic. The
# flops of one clock are cut into as many vertical stripes as that clock has chains, and each
# chain runs north through the west half of its stripe and back south through the east half,
# so that both of its ends lie near the scan ports on the south edge.
set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

source $::env(ETE_ROOT)/flow/clock_source.tcl

proc port_net { name } {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if { $term eq "NULL" } {
    utl::error FLW 20 "No port $name."
  }
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { $source eq "" } {
    utl::error FLW 21 "The clock of [$inst getName] comes from no port."
  }
  lassign [$inst getLocation] x y
  lappend flops($source) [list $inst $x $y]
}

# CHAINS
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach { clock first last } $::env(SCAN_CHAINS) {
  if { ![info exists flops($clock)] } {
    utl::error FLW 22 "Chains $first to $last are given to $clock, which clocks no scan flop."
  }
  set members [lsort -integer -index 1 $flops($clock)]
  unset flops($clock)
  set count [expr { $last - $first + 1 }]
  set total [llength $members]
  # Chains longer than the limit are still stitched, so that the layout goes on, and the
  # floorplan check fails on them.
  if { $total > $count * $limit } {
    utl::warn FLW 23 "$total flops on $clock do not fit $count chains of $limit."
  }

  for { set chain 0 } { $chain < $count } { incr chain } {
    set stripe [lrange $members [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]
    set half [expr { [llength $stripe] / 2 }]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr { $half - 1 }]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # A chain must not end on the first stage of a synchronizer, whose output only the second
    # stage may read.
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [string match *first_stage* [[lindex $order $end] getName]] } {
      incr end -1
    }
    if { $end != [llength $order] - 1 } {
      set tail [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $tail]]
    }

    set port [expr { $first + $chain }]
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The scan output leaves the tie cell that held it and joins the last flop's output.
    set out_term [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if { $old_net ne "NULL" } {
      foreach pin [$old_net getITerms] {
        set tie [$pin getInst]
        $pin disconnect
        if { [string match TIE* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
    $out_term connect $previous

    puts $report "$port $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report

foreach clock [array names flops] {
  utl::error FLW 24 "[llength $flops($clock)] scan flops on $clock have no chain."
}
utl::info FLW 25 "Scan chains stitched: see scan_chains.txt."
