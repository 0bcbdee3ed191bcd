# BALANCE AFTER THE TREE
# Sourced by post_cts.tcl once the port budgets count from the built tree (flow/post_cts.tcl),
# and before the last timing repair. Three steps, each reported in clock_balance.txt:
#
# 1. Test-mode nets. The flow holds test_mode at 0 by case analysis, so every net behind it is
#    constant to repair, and an inverter of the smallest size drove nine clock-gate test
#    enables and their logic across 180 um (1.63 ns of slew at sign-off, where both modes
#    time them). The case is lifted for one repair of slew, capacitance and fanout, and set
#    again when the constraints are next read.
# 2. Late port registers. A port register clocked more than ETE_PORT_LATE ps after the mean of
#    its clock's port registers is moved up its own branch, toward the mean, as gate enables
#    are (gate_enable_skew.tcl): the fabric credit registers stood 62 ps late at sign-off,
#    against a port skew of 45.5 ps.
# 3. Slice clock delay. The slices' branch is balanced by the insertion delay of their timing
#    views, which counts their deepest registers, while their port registers are clocked
#    earlier: in the routed top of run T30 the paths into the slices missed setup by up to
#    25.6 ps while those out of them kept 21.6 to 47.8 ps. Each slice's clock pin gets clock
#    buffers of its own, one at a time, while the paths out of the slice keep more than
#    ETE_SLICE_DELAY_GAP ps more slack than those into it, up to ETE_SLICE_DELAY_MAX buffers;
#    a buffer that leaves the two further apart is taken out again.
source $::env(ETE_ROOT)/flow/ete_engine/clock_branch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_report [open $::env(REPORTS_DIR)/clock_balance.txt w]

# 1. TEST-MODE NETS
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts $balance_report "test_mode nets repaired with the case lifted"

# 2. LATE PORT REGISTERS
proc balance_arrival { net } {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

# Port registers of a clock: those behind its data ports (pu_* on clk, fab_* on fclk).
proc port_registers { ports } {
  return [facing_registers [get_ports $ports] 1]
}

set late_limit $::env(ETE_PORT_LATE)
set moved 0
foreach {clock ports} {clk pu_* fclk fab_*} {
  set registers [port_registers $ports]
  if { [dict size $registers] == 0 } {
    continue
  }
  set sum 0.0
  dict for {name arrival} $registers {
    set sum [expr { $sum + $arrival }]
  }
  set mean [expr { $sum / [dict size $registers] }]
  puts $balance_report [format "%s: %d port registers, mean arrival %.1f ps" $clock [dict size $registers] $mean]
  dict for {name arrival} $registers {
    if { $arrival <= $mean + $late_limit } {
      continue
    }
    # Nets above the register's own that carry the clock unturned, up to a clock gate
    set clock_pin [[$block findInst $name] findITerm CLK]
    set target ""
    set target_error [expr { $arrival - $mean }]
    foreach net [unturned_nets_above $clock_pin] {
      set error [expr { abs([balance_arrival $net] - $mean) }]
      if { $error < $target_error } {
        set target $net
        set target_error $error
      }
    }
    if { $target eq "" } {
      puts $balance_report [format "  %s at %.1f ps: no net above it nearer the mean" $name $arrival]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
    puts $balance_report [format "  %s at %.1f ps moved to %s, driven at %.1f ps" $name $arrival \
      [$target getName] [balance_arrival $target]]
  }
}
estimate_parasitics -placement
utl::info FLW 53 "$moved late port registers clocked higher up their branch; see clock_balance.txt."

# 3. SLICE CLOCK DELAY
proc slice_slacks { slice } {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    if { [regexp {^(clk|rst_n|scan_|test_mode)} [file tail [get_full_name $pin]]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set into [get_property [lindex [find_timing_paths -to $inputs -sort_by_slack] 0] slack]
  set out_of [get_property [lindex [find_timing_paths -from $outputs -sort_by_slack] 0] slack]
  return [list $into $out_of]
}

set delay_cell [get_lib_cells */$::env(ETE_SLICE_DELAY_CELL)]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ete_slice" } {
    continue
  }
  set slice [$inst getName]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set start [get_property [get_pins $slice/clk] arrival_max_rise]
  lassign [slice_slacks $slice] into out_of
  puts $balance_report [format "%s: clock pin at %.1f ps, worst slack into %.1f ps, out of %.1f ps" \
    $slice $start $into $out_of]
  # A buffer of delay d moves the two slacks 2d toward each other. Buffers go in one at a time,
  # and one that leaves the slacks further apart than before comes out again.
  set count 0
  while { $count < $::env(ETE_SLICE_DELAY_MAX) && $out_of - $into > $::env(ETE_SLICE_DELAY_GAP) } {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $slice/clk] \
      -location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
    estimate_parasitics -placement
    lassign [slice_slacks $slice] new_into new_out_of
    if { abs($new_out_of - $new_into) >= abs($out_of - $into) } {
      set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [$clock_pin getNet]
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $clock_pin connect $input_net
      estimate_parasitics -placement
      puts $balance_report [format "  a buffer more gave %.1f ps into and %.1f ps out of it, and was taken out" \
        $new_into $new_out_of]
      break
    }
    set into $new_into
    set out_of $new_out_of
    incr count
  }
  puts $balance_report [format "  %d buffers: clock pin at %.1f ps, worst slack into %.1f ps, out of %.1f ps" \
    $count [get_property [get_pins $slice/clk] arrival_max_rise] $into $out_of]
}
detailed_placement
estimate_parasitics -placement
close $balance_report
