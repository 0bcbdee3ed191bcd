# CLOCK ECO ON THE ROUTED TOP
# Sourced by the routed repair's hook after its last round, before the fillers go in.
#
# The balance after the tree (clock_balance.tcl, step 2) hangs late port registers on a net
# higher up their own branch. That net was sized by the tree builder for a few buffer inputs, and
# in the routed top of run T42 the 29 registers that hung there saw 85 to 117 ps of clock slew
# at TT against the specification's 60 ps (sign-off run T42S, check clocks). Here every group of
# registers that shares a net of the tree with clock buffers gets a chain of one to
# ETE_CLOCK_ECO_DEPTH buffers of one of the cells ETE_CLOCK_ECO_CELLS, placed among the
# registers and fed from that net or from one above it. Of these chains, the one whose arrival
# at the group comes nearest the group's arrival before the ECO is kept, so that the slack that
# the repair closed on stays where it was. A slice that lags the others against the top's
# registers that face it gets clock buffers at its clock pin (SLICE CLOCK LAG below). Only the
# new buffers are placed, and only the nets whose pins changed are routed again. The router's
# report, 5_3_clock_eco_drc.rpt, is held to zero violations with the detailed route's by
# 'make ete_engine-drc'.
source $::env(ETE_ROOT)/flow/ete_engine/clock_branch.tcl
source $::env(ETE_ROOT)/flow/ete_engine/eco_edit.tcl
set eco_block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/clock_eco.txt w]

proc eco_arrival { names } {
  set sum 0.0
  foreach name $names {
    set sum [expr { $sum + [get_property [get_pins $name/CLK] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $names] }]
}

proc eco_slew { names } {
  set worst 0.0
  foreach name $names {
    set worst [expr { max($worst, [get_property [get_pins $name/CLK] slew_max]) }]
  }
  return $worst
}

# Clock pins, as pairs of instance and terminal names, of registers names
proc eco_clock_pins { names } {
  set pins {}
  foreach name $names {
    lappend pins [list $name CLK]
  }
  return $pins
}

# A chain of depth buffers of master, at x y, from net source to pins (pairs of instance and
# terminal names), which leave their net. Returns the chain's instances and nets.
proc eco_chain { master source depth x y pins prefix } {
  return [eco_buffer_chain $master $source $depth [list [list $x $y]] $pins $prefix]
}

# GROUPS
# Registers whose clock net also drives a clock buffer or inverter.
set eco_groups [dict create]
set eco_upper [dict create]
foreach inst [$eco_block getInsts] {
  if { ![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }
  set net [$pin getNet]
  set name [$net getName]
  if { ![dict exists $eco_upper $name] } {
    set upper 0
    foreach load [$net getITerms] {
      if { [$load getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]] } {
        set upper 1
        break
      }
    }
    dict set eco_upper $name $upper
  }
  if { [dict get $eco_upper $name] } {
    dict lappend eco_groups $name [$inst getName]
  }
}
puts $eco_report "[dict size $eco_groups] nets of the tree drive registers beside clock buffers"

# CHOICE
# Each chain is tried on placement estimates, which also give the arrival before the ECO.
estimate_parasitics -placement
set eco_index 0
set eco_plans {}
set eco_climb $::env(ETE_CLOCK_ECO_CLIMB)
dict for {home_name names} $eco_groups {
  set home [$eco_block findNet $home_name]
  set before [eco_arrival $names]
  set slew_before [eco_slew $names]
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[[$eco_block findInst $name] findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $names] }]
  set y [expr { $sum_y / [llength $names] }]
  puts $eco_report [format "%d registers on %s: arrival %.1f ps, slew %.1f ps (SS, estimated)" \
    [llength $names] $home_name $before $slew_before]
  set best {}
  set best_error 1e9
  # The home net and the nets above it, up to one whose driver is ETE_CLOCK_ECO_CLIMB ps early
  set sources [list $home]
  foreach net [unturned_nets_above [[$eco_block findInst [lindex $names 0]] findITerm CLK]] {
    set driver [$net getFirstOutput]
    set driven [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if { $driven < $before - $eco_climb } {
      break
    }
    lappend sources $net
  }
  foreach cell $::env(ETE_CLOCK_ECO_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    foreach source $sources {
      for { set depth 1 } { $depth <= $::env(ETE_CLOCK_ECO_DEPTH) } { incr depth } {
        set chain [eco_chain $master $source $depth $x $y [eco_clock_pins $names] clkbuf_eco_try]
        estimate_parasitics -placement
        set arrival [eco_arrival $names]
        set slew [eco_slew $names]
        eco_unchain $chain $home [eco_clock_pins $names]
        puts $eco_report [format "  %d x %s below %s: arrival %.1f ps, slew %.1f ps" $depth $cell \
          [$source getName] $arrival $slew]
        if { abs($arrival - $before) < $best_error } {
          set best_error [expr { abs($arrival - $before) }]
          set best [list $master $source $depth]
        }
        if { $arrival > $before } {
          break
        }
      }
    }
  }
  estimate_parasitics -placement
  lappend eco_plans [list $home $names $x $y {*}$best]
}

# SLICE CLOCK LAG
# The four slices share one layout, so their port registers stand at one latency behind their
# clock pins, and a slice's clock skew against the top's registers that face it follows the
# lead of those registers over its clock pin. In T45 slice 1's port registers were clocked
# 36.7 ps before the top's at SS against the project's 30 ps, while slice 0's stood 6.9 ps
# before them (make targets-check). A slice whose lead exceeds the smallest lead of the four by
# more than ETE_SLICE_LAG ps gets a chain of ETE_SLICE_DELAY_CELL buffers at its clock pin, as
# long as the lead comes nearer the smallest: one buffer more at a time, up to
# ETE_SLICE_DELAY_MAX.
proc eco_facing_mean { slice } {
  set pins {}
  foreach pin [get_pins $slice/*] {
    if { ![regexp {^(clk|rst_n|scan_|test_mode)} [file tail [get_full_name $pin]]] } {
      lappend pins $pin
    }
  }
  set found [facing_registers $pins 0]
  set sum 0.0
  dict for {name arrival} $found {
    set sum [expr { $sum + $arrival }]
  }
  return [expr { $sum / [dict size $found] }]
}

set eco_leads [dict create]
foreach inst [$eco_block getInsts] {
  if { [[$inst getMaster] getName] eq "ete_slice" } {
    set slice [$inst getName]
    set facing [eco_facing_mean $slice]
    set pin_arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    dict set eco_leads $slice [expr { $facing - $pin_arrival }]
    puts $eco_report [format "%s: clock pin at %.1f ps, facing registers at %.1f ps, lead %.1f ps (SS, estimated)" \
      $slice $pin_arrival $facing [expr { $facing - $pin_arrival }]]
  }
}
set eco_least [tcl::mathfunc::min {*}[dict values $eco_leads]]
set eco_delay_master [[ord::get_db] findMaster $::env(ETE_SLICE_DELAY_CELL)]
set eco_slice_plans {}
dict for {slice lead} $eco_leads {
  set excess [expr { $lead - $eco_least }]
  if { $excess <= $::env(ETE_SLICE_LAG) } {
    continue
  }
  set pin [[$eco_block findInst $slice] findITerm clk]
  set home [$pin getNet]
  lassign [$pin getAvgXY] found x y
  # Buffers that the tree step put at the pin count towards the most.
  set depth 0
  set before [get_property [get_pins $slice/clk] arrival_max_rise]
  set net $home
  while { [$net getFirstOutput] ne "NULL" && [regexp {_clock_delay} [[[$net getFirstOutput] getInst] getName]] } {
    incr depth
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set chosen 0
  set last_delay 0.0
  while { $depth + $chosen < $::env(ETE_SLICE_DELAY_MAX) } {
    set chain [eco_chain $eco_delay_master $home [expr { $chosen + 1 }] $x $y [list [list $slice clk]] clkbuf_eco_try]
    estimate_parasitics -placement
    set delay [expr { [get_property [get_pins $slice/clk] arrival_max_rise] - $before }]
    eco_unchain $chain $home [list [list $slice clk]]
    puts $eco_report [format "  %d x %s at its clock pin: %.1f ps later, lead %.1f ps over the smallest" \
      [expr { $chosen + 1 }] $::env(ETE_SLICE_DELAY_CELL) $delay [expr { $excess - $delay }]]
    if { abs($excess - $delay) >= abs($excess - $last_delay) } {
      break
    }
    incr chosen
    set last_delay $delay
  }
  estimate_parasitics -placement
  if { $chosen > 0 } {
    lappend eco_slice_plans [list $slice $home $x $y $chosen]
  }
}

# BUILD, PLACE AND ROUTE
# The chains are built once the router follows the changes. Every other instance is locked
# while the new buffers are legalised.
global_route -start_incremental
set eco_new {}
set eco_touched {}
foreach plan $eco_plans {
  lassign $plan home names x y master source depth
  set chain [eco_chain $master $source $depth $x $y [eco_clock_pins $names] clkbuf_eco_$eco_index]
  lappend eco_new {*}[lindex $chain 0]
  lappend eco_touched $home $source {*}[lindex $chain 1]
  incr eco_index
}
foreach plan $eco_slice_plans {
  lassign $plan slice home x y depth
  set chain [eco_chain $eco_delay_master $home $depth $x $y [list [list $slice clk]] clkbuf_eco_$eco_index]
  lappend eco_new {*}[lindex $chain 0]
  lappend eco_touched $home {*}[lindex $chain 1]
  incr eco_index
}
global_connect
eco_place_new $eco_new
check_placement
eco_destroy_wires $eco_touched
global_route -end_incremental
set eco_drc $::env(REPORTS_DIR)/5_3_clock_eco_drc.rpt
detailed_route -output_drc $eco_drc -verbose 0

estimate_parasitics -placement
foreach plan $eco_plans {
  lassign $plan home names x y master source depth
  puts $eco_report [format "%d registers from %s: %d x %s below %s, arrival %.1f ps, slew %.1f ps (SS, estimated)" \
    [llength $names] [$home getName] $depth [$master getName] [$source getName] [eco_arrival $names] [eco_slew $names]]
}
foreach plan $eco_slice_plans {
  lassign $plan slice home x y depth
  puts $eco_report [format "%s: %d x %s at its clock pin, clock pin at %.1f ps (SS, estimated)" \
    $slice $depth $::env(ETE_SLICE_DELAY_CELL) [get_property [get_pins $slice/clk] arrival_max_rise]]
}
close $eco_report
utl::info FLW 72 "[llength $eco_slice_plans] slices given clock buffers for their lag; see clock_eco.txt."
utl::info FLW 70 "[llength $eco_plans] groups of registers on upper nets of the tree clocked from [llength $eco_new] new buffers; see clock_eco.txt."
