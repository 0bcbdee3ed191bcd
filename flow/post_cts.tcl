source $::env(ETE_ROOT)/flow/clock_source.tcl

# MEMORY CLOCKS
# A memory clock pin loads as much as some forty register clock pins, so each pin taken off
# the clock net before the tree was built gets its own copy of the nearest leaf buffer, fed
# from that leaf's input net and placed at the pin. The memory is then clocked at the
# registers' latency.
proc tree_leaves { net } {
  set leaves {}
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      set below [tree_leaves $output]
      if { $below eq {} } {
        foreach sink [$output getITerms] {
          if { [regexp {^(SDF|DFF|ASYNC)} [[[$sink getInst] getMaster] getName]] } {
            lappend below $inst
            break
          }
        }
      }
      lappend leaves {*}$below
    }
  }
  return $leaves
}

if { [info exists ::detached_clock_pins] && $::detached_clock_pins ne {} } {
  set block [ord::get_db_block]

  # Each pin is hung within the tree of the net that it left: the clock port's net, or the
  # output of a clock gate, whose tree the builder has built below the gate. A memory behind a
  # gate then stays behind it, and a memory of one clock stays on that clock. A net with no
  # buffer below it takes the pin back as it was.
  set index 0
  set rejoined 0
  foreach entry $::detached_clock_pins {
    lassign $entry pin old_net
    set leaves [tree_leaves $old_net]
    if { $leaves eq {} } {
      $pin connect $old_net
      incr rejoined
      continue
    }
    lassign [$pin getAvgXY] found x y
    if { !$found } {
      lassign [[$pin getInst] getLocation] x y
    }
    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $nearest eq "" || $distance < $best_distance } {
        set nearest $leaf
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  utl::info FLW 32 "$index memory clock pins hung on copies of the nearest leaf buffer of their own tree, $rejoined joined their unbuffered nets again."
}

# OUTPUT BUFFERS
# Every output port gets a buffer of its own where its driver is no buffer or its net also feeds
# logic. A scan output shares the last flop's output with that flop's own logic, and the setup
# repairs had left eight of them without the buffer that sign-off asks for at each port. The
# buffer stands at the pin, so that the views give no wire behind the port.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffered 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if { [$term getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  # The port keeps its net, whose name the netlist gives the port, and the driver and loads move
  # to a new net behind the buffer.
  set buffer [odb::dbInst_create $block $port_buffer "output_buffer_$buffered"]
  set inner_net [odb::dbNet_create $block "output_net_$buffered"]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set pin_box [$term getBBox]
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 33 "$buffered output ports given a buffer of their own."

# PORT BUDGETS
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# once the tree stands, and timing is repaired against them. Reading them again makes the clocks
# ideal, so they are propagated again.
set ::clock_tree_built 1
source $::env(ETE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# TREE REPORT
estimate_parasitics -placement
set tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -corner WC -digits 1 > $tree_report
report_clock_latency -corner BC -digits 1 >> $tree_report
report_clock_skew -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report
report_worst_slack -max -digits 1 >> $tree_report
report_worst_slack -min -digits 1 >> $tree_report
report_tns -digits 1 >> $tree_report
if { [info exists ::detached_clock_pins] } {
  set report [open $tree_report a]
  foreach entry $::detached_clock_pins {
    set name [[lindex $entry 0] getName]
    puts $report "memory clock $name [format %.1f [get_property [get_pins $name] arrival_max_rise]]"
  }
  close $report
}
