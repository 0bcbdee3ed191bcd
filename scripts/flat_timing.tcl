set_thread_count $::env(ETE_THREADS)

foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS OF ONE LEVEL
# A level without extracted parasitics gets estimates from its global routes or placement. The
# libraries must be read before the estimate, or the file is written in the wrong units.
if { $::env(ETE_PART) eq "prepare" } {
  read_db $::env(ETE_DB)
  write_verilog $::env(ETE_NETLIST)
  if { $::env(ETE_SPEF_OUT) ne "" } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(ETE_ESTIMATE) -spef_file $::env(ETE_SPEF_OUT)
  }
  exit 0
}

# FLAT DESIGN
# The slice netlist defines the module that the top instantiates four times, and each copy gets
# the slice's parasitics under its own instance.
read_verilog $::env(ETE_SLICE_NETLIST)
read_verilog $::env(ETE_TOP_NETLIST)
link_design ete_engine
# The slices are found by their cell, since other cells of the top (the slices' clock delay
# buffers) also take their names.
set slices [lsort [lmap cell [get_cells -filter "ref_name == ete_slice" *] { get_full_name $cell }]]

read_spef $::env(ETE_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(ETE_SLICE_SPEF)
}

# CONSTRAINTS
# Before the tree is built at both levels the clocks stay ideal and no skew is measured.
set propagated [expr { $::env(ETE_CLOCKS) eq "propagated" }]
if { $propagated } {
  set ::clock_tree_built 1
}
read_sdc $::env(ETE_SDC)
report_parasitic_annotation -report_unannotated > $::env(ETE_OUT).unannotated
if { $propagated } {
  set_propagated_clock [all_clocks]
}

set key flat/$::env(ETE_CORNER)/$::env(ETE_MODE)
set figures [open $::env(ETE_OUT).figures.part w]
set report [open $::env(ETE_OUT).rpt w]
foreach name { ETE_TOP_NETLIST ETE_SLICE_NETLIST ETE_TOP_SPEF ETE_SLICE_SPEF ETE_SDC } {
  puts $figures "input $name $::env($name)"
}
puts $figures "database $::env(ETE_DATABASES)"
puts $figures "parasitics $::env(ETE_PARASITICS)"
puts $figures "clocks $::env(ETE_CLOCKS)"
puts $report "Flat timing of ete_engine with [llength $slices] slices, corner $::env(ETE_CORNER), mode $::env(ETE_MODE)"
puts $report "databases: $::env(ETE_DATABASES)"
puts $report "parasitics: $::env(ETE_PARASITICS), clocks $::env(ETE_CLOCKS)\n"

# SLACK BY CLOCK
# Every endpoint that a clock captures counts for it, bounded crossings and recovery too.
set verdicts {}
puts $report [format "%-6s %-6s %10s %12s %9s" clock check wns_ps tns_ps failing]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  foreach check { setup hold } delay { max min } {
    set worst [find_timing_paths -to $clock_object -path_delay $delay -sort_by_slack]
    if { [llength $worst] == 0 } {
      puts $figures "slack $clock $check none"
      lappend verdicts [list $key/$clock/$check "" "no path captured by $clock"]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    foreach path $worst {
      set wns [expr { min($wns, [get_property $path slack]) }]
    }
    set tns 0.0
    set failing [find_timing_paths -to $clock_object -path_delay $delay \
      -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set tns [expr { $tns + [get_property $path slack] }]
      set wns [expr { min($wns, [get_property $path slack]) }]
    }
    puts $figures [format "slack %s %s wns_ps %.1f tns_ps %.1f failing %d" $clock $check $wns $tns [llength $failing]]
    puts $report [format "%-6s %-6s %10.1f %12.1f %9d" $clock $check $wns $tns [llength $failing]]
    lappend verdicts [list $key/$clock/$check $wns [format "WNS %.2f ps, TNS %.1f ps over %d endpoints" \
      $wns $tns [llength $failing]]]
  }
}

# PATHS ACROSS THE SLICE BOUNDARY
# The worst paths through each slice's data pins, into the slice and out of it.
set boundary_count 3
puts $report "\nWorst paths across the slice boundary"
puts $report [format "%-10s %-4s %-6s %9s  %s" slice way check slack_ps "startpoint -> endpoint"]
foreach slice $slices {
  set inputs [get_pins -filter "direction==input" $slice/*]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $slice/clk]]
  set outputs [get_pins -filter "direction==output" $slice/*]
  foreach way { in out } pins [list $inputs $outputs] {
    foreach check { setup hold } delay { max min } {
      set paths [find_timing_paths -through $pins -path_delay $delay \
        -group_path_count $boundary_count -endpoint_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        puts $figures "boundary $slice $way $check none"
        continue
      }
      foreach path [lrange $paths 0 [expr { $boundary_count - 1 }]] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $figures [format "boundary %s %s %s slack_ps %.1f from %s to %s" $slice $way $check $slack $start $end]
        puts $report [format "%-10s %-4s %-6s %9.1f  %s -> %s" $slice $way $check $slack $start $end]
      }
    }
  }
}

# CLOCK SKEW BETWEEN THE LEVELS
# Mean arrival at the slice's registers on its data ports against that at the top's registers
# on the other side of the same ports. Reset and scan pins reach far beyond the port registers,
# so they are left out. A walk from a slice pin covers its whole flat net, so each side keeps
# only its own level's registers.
if { $propagated } {
  puts $report "\nClock arrival at the registers on each slice's data ports"
  puts $report [format "%-10s %8s %8s %12s %12s %9s" slice slice top slice_ps top_ps skew_ps]
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    dict set clock_pin_of [string range $name 0 [expr { [string last / $name] - 1 }]] $pin
  }
  foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
      set port [file tail [get_full_name $pin]]
      if { [regexp {^(clk|rst_n|scan_|test_mode)} $port] } {
        continue
      }
      if { [get_property $pin direction] eq "input" } {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set inner [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]]
    set outer [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]]
    set means {}
    set counts {}
    foreach side [list $inner $outer] inside { 1 0 } {
      set sum 0.0
      set seen {}
      foreach cell $side {
        set name [get_full_name $cell]
        if { [dict exists $seen $name] || ![dict exists $clock_pin_of $name]
             || [string match $slice/* $name] != $inside || ($inside == 0 && [string match u_slice_* $name]) } {
          continue
        }
        dict set seen $name 1
        set sum [expr { $sum + [get_property [dict get $clock_pin_of $name] arrival_max_rise] }]
      }
      lappend counts [dict size $seen]
      lappend means [expr { [dict size $seen] ? $sum / [dict size $seen] : "none" }]
    }
    lassign $means slice_mean top_mean
    lassign $counts slice_count top_count
    if { $slice_mean eq "none" || $top_mean eq "none" } {
      puts $figures "level_skew_missing $slice registers $slice_count $top_count"
      continue
    }
    set skew [expr { $slice_mean - $top_mean }]
    puts $figures [format "level_skew %s skew_ps %.1f slice_ps %.1f top_ps %.1f registers %d %d" \
      $slice $skew $slice_mean $top_mean $slice_count $top_count]
    puts $report [format "%-10s %8d %8d %12.1f %12.1f %9.1f" $slice $slice_count $top_count $slice_mean $top_mean $skew]
  }
}

# WORST PATHS IN FULL
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $::env(ETE_OUT).rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $::env(ETE_OUT).rpt

puts $figures "complete"
close $figures
file rename -force $::env(ETE_OUT).figures.part $::env(ETE_OUT).figures

# VERDICT
# Setup is judged at the slow corner, hold at both. A miss that signoff/pending lists under its
# key is printed as pending, and still fails the run.
set listed {}
if { [file exists $::env(ETE_PENDING)] } {
  set pending [open $::env(ETE_PENDING)]
  foreach line [split [read $pending] \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } {
      lappend listed [lindex [split $line] 0]
    }
  }
  close $pending
}
set failed 0
foreach verdict $verdicts {
  lassign $verdict item slack text
  if { [string match */setup $item] && $::env(ETE_CORNER) ne "SS" } {
    puts "INFO     $item: $text (setup is judged at SS)"
    continue
  }
  set excused 0
  foreach row $listed {
    if { [string match $row $item] } {
      set excused 1
    }
  }
  if { $slack ne "" && $slack >= 0 } {
    puts "PASS     $item: $text"
  } else {
    set failed 1
    puts "[expr { $excused ? {PENDING } : {FAIL    } }] $item: $text"
  }
}
if { !$propagated } {
  puts "NOTE     $key: clocks are ideal, since a level has no clock tree yet"
}
if { [string match *estimated* $::env(ETE_PARASITICS)] } {
  puts "NOTE     $key: parasitics of $::env(ETE_PARASITICS)"
}
exit $failed
