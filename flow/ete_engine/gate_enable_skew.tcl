# GATE ENABLE LAUNCH
# A clock gate sees its clock above the subtree of its registers, while the registers that drive
# its enable are clocked at the leaves, so the enable loses the depth of that subtree. Each
# register that launches a failing enable is moved up its own branch, toward the root of its
# gate's subtree, by the enable's deficit, as far as the slack at its data input allows. The move
# never passes a clock gate, nor an odd number of inverters. Registers on port paths stay, since
# their clock must stay within 30 ps of the mean arrival that port budgets count from.
source $::env(ETE_ROOT)/flow/ete_engine/clock_branch.tcl
set ::clock_tree_built 1
source $::env(ETE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set margin 10.0
set input_reserve 50.0

# DEFICIT OF EACH LAUNCHING REGISTER
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max 0] {
  if { ![string match */ENA [get_full_name [get_property $path endpoint]]] } {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set register [string range $start 0 [expr { [string last / $start] - 1 }]]
  if { $register eq "" || [get_pins -quiet $register/CLK] eq "" || [info exists on_port_path($register)] } {
    continue
  }
  set ends [concat [get_fanin -to [get_pins $register/D] -flat -startpoints_only] \
    [get_fanout -from [get_pins $register/QN] -flat -endpoints_only]]
  set ports [lsearch -all -exact [lmap end $ends { string first / [get_full_name $end] }] -1]
  if { $ports ne {} } {
    set on_port_path($register) 1
    continue
  }
  set deficit [expr { -[get_property $path slack] + $margin }]
  if { ![info exists wanted($register)] || $wanted($register) < $deficit } {
    set wanted($register) $deficit
  }
}

proc clock_arrival { net } {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

set moved {}
foreach register [array names wanted] {
  set inst [$block findInst $register]
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
  set data_slack [get_property [get_pins $register/D] slack_max]
  set shift [expr { min($wanted($register), $data_slack - $input_reserve) }]
  if { $shift < 2 * $margin } {
    continue
  }

  # Nets above the register's own, up to its gate's output, that carry the clock unturned
  set target ""
  foreach net [unturned_nets_above $clock_pin] {
    if { [clock_arrival $net] >= $arrival - $shift } {
      set target $net
    }
  }
  if { $target eq "" } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $target
  lappend moved [format "%s %.0f ps" $register [expr { $arrival - [clock_arrival $target] }]]
}

set report [open $::env(REPORTS_DIR)/gate_enable_skew.txt w]
puts $report [join $moved \n]
close $report
utl::info FLW 52 "[llength $moved] registers that launch clock-gate enables moved up their branch; see gate_enable_skew.txt."
