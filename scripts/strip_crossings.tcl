# Nets that cross vertical cuts of the top's strip, by where their signal starts.
#
# For each cut x (um) in ETE_CUTS, counts the signal nets whose pins lie on both sides of it, and
# sorts them by origin: the nearest cell before the net that is not a buffer or an inverter, named
# by its first three levels of hierarchy with bit indices dropped (a port, a slice, or the top's
# units). Clock nets count as CLOCK, and nets into a scan input as "scan". The global router
# reports only how many nets cross; this says which buses they are.
#
# ETE_DB: placed or later database; ETE_CUTS: cut positions in um; ETE_CLASSES: classes listed
# per cut (default 20).

read_db $::env(ETE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shown [expr { [info exists ::env(ETE_CLASSES)] ? $::env(ETE_CLASSES) : 20 }]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# The first cell before the net that is not a buffer or an inverter.
proc net_origin { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      set bterm [lindex [$net getBTerms] 0]
      if { $bterm ne "" } { return "PORT:[$bterm getName]" }
      return "(no driver)"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } { return [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { set input [$iterm getNet]; break }
    }
    if { $input eq "" || $input eq "NULL" } { return [$inst getName] }
    set net $input
  }
  return "(over 40 buffers)"
}

proc origin_class { net } {
  if { [$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] } { return CLOCK }
  set scan ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } { set scan "scan " }
  }
  set origin [net_origin $net]
  regsub -all {\\?\[[0-9]+\\?\]} $origin {[]} origin
  regsub {\$.*} $origin {} origin
  regsub {^_[0-9]+_$} $origin {(logic)} origin
  return "$scan[join [lrange [split $origin ./] 0 2] .]"
}

set cuts {}
foreach cut $::env(ETE_CUTS) { lappend cuts [expr { round($cut * $dbu) }] }
foreach cut $cuts { set total($cut) 0 }

foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } { continue }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } { set x [[[$iterm getInst] getBBox] xMin] }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] { lappend xs [[$bterm getBBox] xMin] }
  if { [llength $xs] < 2 } { continue }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set class ""
  foreach cut $cuts {
    if { $low < $cut && $high > $cut } {
      if { $class eq "" } { set class [origin_class $net] }
      incr total($cut)
      if { ![info exists count($cut,$class)] } { set count($cut,$class) 0 }
      incr count($cut,$class)
    }
  }
}

foreach cut $cuts {
  puts [format "cut x %.1f um: %d nets" [expr { $cut / double($dbu) }] $total($cut)]
  set rows {}
  foreach key [array names count "$cut,*"] {
    lappend rows [list $count($key) [string range $key [string length "$cut,"] end]]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr { $shown - 1 }]] {
    puts [format "  %6d  %s" {*}$row]
  }
}
