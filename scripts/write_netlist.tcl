read_db $::env(ETE_DB)

# Cells without a signal pin (taps, fillers, decaps) have no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "Left out of the netlist: $physical"

write_verilog -remove_cells $physical $::env(ETE_NETLIST)
