# CLOCK BRANCH ABOVE A REGISTER
# The nets above a register's clock pin that carry its clock unturned, from its own net up:
# through buffers and inverters only, with an even number of inverters behind each, up to the
# first other cell (a clock gate or the root). Sourced by gate_enable_skew.tcl,
# clock_balance.tcl and clock_eco.tcl, which move clock pins onto one of these nets.
proc unturned_nets_above { clock_pin } {
  set nets {}
  set net [$clock_pin getNet]
  set inversions 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      break
    }
    if { [regexp {^(INV|CKINV)} $master] } {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      break
    }
    if { $inversions % 2 == 0 } {
      lappend nets $net
    }
  }
  return $nets
}

# The top's registers beyond ports or pins, with the clock arrival of each: the fanout of inputs
# and the fanin of outputs where inputs_fan_out is 1 (the top's ports), the reverse where it is 0
# (a slice's pins, seen from outside the slice). Registers inside the slices are left out.
proc facing_registers { objects inputs_fan_out } {
  set found {}
  foreach object $objects {
    if { ([get_property $object direction] eq "input") == $inputs_fan_out } {
      set cells [get_fanout -from $object -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $object -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      set clock_pin [get_pins -quiet $name/CLK]
      if { $clock_pin eq "" || [string match u_slice_* $name] } {
        continue
      }
      dict set found $name [get_property $clock_pin arrival_max_rise]
    }
  }
  return $found
}
