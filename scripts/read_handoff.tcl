# One file of the set is read in each session: a timing view alone, or the constraints of one mode
# on the netlist that they belong to.
if { [info exists ::env(ETE_VIEW)] } {
  set library [file rootname [file tail $::env(ETE_VIEW)]]
  set level [regsub {_[A-Z]+$} $library {}]
  read_liberty $::env(ETE_VIEW)
  if { [llength [get_lib_cells -quiet $library/$level]] != 1 } {
    puts "FAIL $library: no cell $level"
    exit 1
  }
  puts "PASS $library: read, cell $level with [llength [get_lib_pins -quiet $library/$level/*]] pins"
  exit 0
}

foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ETE_NETLIST)
link_design $::env(ETE_LEVEL)
read_sdc $::env(ETE_SDC)
set name [file tail $::env(ETE_SDC)]
if { [llength [all_clocks]] == 0 } {
  puts "FAIL $name: no clock"
  exit 1
}
set ports [llength [get_ports *]]
puts "PASS $name: read on [file tail $::env(ETE_NETLIST)] with clocks [lmap clock [all_clocks] { get_name $clock }] and $ports ports"
