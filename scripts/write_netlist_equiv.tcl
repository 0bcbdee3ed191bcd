read_db $::env(ETE_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps have no signal pin and no function, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if { [$terminal getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# LAST NETLIST
write_verilog -remove_cells $physical $::env(ETE_NETLIST)

# COPY WITHOUT THE REMOVED PORTS
# The port goes, and the net that drove it stays in the netlist as a wire.
set removed 0
foreach term [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$term getName] "" port
  if { $port in $::env(ETE_REMOVED_PORTS) } {
    $term disconnect
    odb::dbBTerm_destroy $term
    incr removed
  }
}
if { $removed == 0 } {
  utl::error FLW 90 "No port of $::env(ETE_REMOVED_PORTS) was found."
}
write_verilog -remove_cells $physical $::env(ETE_EQUIV_NETLIST)
utl::info FLW 91 "$removed port bits removed for the equivalence netlist."
