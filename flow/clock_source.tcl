# The port that clocks a net, through clock gates, buffers and inverters; empty if none.
proc clock_source { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach term [$net getBTerms] {
      if { [$term getIoType] eq "INPUT" } {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The ports that source the constraints' clocks.
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Takes every clocked input pin of the instances of the given masters off its clock net, and
# returns the pins with their nets, so that they can be joined again after the tree.
proc detach_clock_pins { masters } {
  set ports [clock_ports]
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && [$pin isInputSignal] && [clock_source $net] in $ports } {
        lappend detached [list $pin $net]
        $pin disconnect
      }
    }
  }
  return $detached
}

# The net on a scan flop's output, made if the flop drives nothing.
proc output_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}
