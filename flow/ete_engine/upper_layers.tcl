# MESH LAYERS
# The platform gives M8 and M9 no resistance. These values per micron of the mesh's straps are
# a little under M7's, as the layers are thicker.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PORT REGISTER CLOCK ECO
# The final database is written after this hook, so the routed ECO that keeps the port registers
# near their clock's mean runs here (port_clock_eco.tcl).
source $::env(ETE_ROOT)/flow/ete_engine/port_clock_eco.tcl

# INPUT PORT ECO
# Then every path from a data input port is given some margin of setup slack, for the
# later start of the input budgets in flat timing (input_port_eco.tcl).
source $::env(ETE_ROOT)/flow/ete_engine/input_port_eco.tcl
