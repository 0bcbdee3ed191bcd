read_db $::env(ETE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# KEPT REGION
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "REGION %.2f %.2f %.2f %.2f soft %d" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
    [um [$box yMax]] [$blockage isSoft]]
}
lassign $region west south east north

# CELLS IN IT
# Cells whose origin lies in the region, by kind, and the share of its area that they take.
set cell_area 0
array set kinds {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if { $x < $west || $x >= $east || $y < $south || $y >= $north } {
    continue
  }
  set master [$inst getMaster]
  set kind [expr { [string match TAPCELL* [$master getName]] ? "tap" : \
    ([string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] ? "fill" : "logic") }]
  incr kinds($kind)
  if { $kind ne "fill" } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
  }
}
set region_area [expr { ($east - $west) * double($north - $south) }]
foreach kind [lsort [array names kinds]] {
  puts "REGION_CELLS $kind $kinds($kind)"
}
puts [format "REGION_UTILIZATION %.1f%%" [expr { 100.0 * $cell_area / $region_area }]]

# CLOCK LEAVES NEAR IT
# Leaf buffers within 20 um of the region, with their register sinks.
set reach [expr { 20 * $dbu }]
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x < $west - $reach || $x > $east + $reach || $y < $south - $reach || $y > $north + $reach } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  puts [format "LEAF %s %s %.2f %.2f sinks %d" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
    [expr { [llength [$net getITerms]] - 1 }]]
}

# SCAN CHAINS NEAR IT
# Each scan flop in the region or within 5 um of it, traced back through its chain to the scan input.
set near [expr { 5 * $dbu }]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x < $west - $near || $x > $east + $near || $y < $south - $near || $y > $north + $near } {
    continue
  }
  set step $inst
  set length 0
  set port ""
  while { $port eq "" && $length < 1000 } {
    # Buffers and inverters on the chain are passed through their one input.
    set input [$step findITerm SI]
    if { $input eq "NULL" } {
      foreach iterm [$step getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
        }
      }
    }
    set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    if { $net eq "NULL" } {
      set port "none"
      break
    }
    set terms [$net getBTerms]
    if { [llength $terms] > 0 } {
      set port [[lindex $terms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      set port "none"
      break
    }
    set step $driver
    if { [string match SDFH* [[$step getMaster] getName]] } {
      incr length
    }
  }
  puts [format "SCAN %s %.2f %.2f %s position %d" [$inst getName] [um $x] [um $y] $port $length]
}
