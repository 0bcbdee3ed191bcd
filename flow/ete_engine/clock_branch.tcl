# CLOCK BRANCH ABOVE A REGISTER
# The nets above a register's clock pin that carry its clock unturned, from its own net up:
# through buffers and inverters only, with an even number of inverters behind each, up to the
# first other cell (a clock gate or the root). Sourced by gate_enable_skew.tcl and
# clock_balance.tcl, which move a register's clock pin onto one of these nets.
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
