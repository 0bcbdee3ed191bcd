include = "signoff/ete_engine.limits.toml"
name = "ete_engine-revb"
design = "build/revb/designs/ete_engine.json"
# The top's timing audit at SS in func mode took 72 minutes in sign-off run T30S and had not ended
# within the check's hour on a machine shared with other runs in T35S, so every time-out of the
# top's run is three times the default.
patience = 3

# Revision B's RTL and testbench are the patched copy that make revb-designs describes.
# LAYOUT OF REVISION B
# The top keeps revision A's routed layout, and its GDS is merged around revision B's slice
# (make revb-top). The slices are read from revision B's views.
[vars]
flow_build = "build/flow"

[files]
# The top's synthesis takes the slice as a black box, and revision B changes nothing at the slice's
# ports, so the top's netlist is revision A's.
synth = "$flow_build/ete_engine/synth/ete_engine.v"
def = "$flow_build/ete_engine_revb/final.def"
gds = "$flow_build/ete_engine_revb/results/asap7/ete_engine/base/6_final.gds"

# No cell, wire or pin of the top changes from revision A's routed top.
[frozen]
start = "$flow_build/ete_engine/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B changes the slice only; the top takes revision A's layout as it stands"

[[mode]]
name = "func"
sdc = ["constraints/ete_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_engine_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "ete_slice"
lef = "$flow_build/ete_slice_revb/abstract/ete_slice.lef"
gds = "$flow_build/ete_slice_revb/results/asap7/ete_slice/base/6_final.gds"
lib = { slow = "$flow_build/ete_slice_revb/abstract/ete_slice_WC.lib", typical = "$flow_build/ete_slice_revb/abstract/ete_slice_TC.lib", fast = "$flow_build/ete_slice_revb/abstract/ete_slice_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# In functional mode the tester is idle, so the scan ports get nearly the whole period inside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tester drives and samples every port in shift mode at 100 MHz, with 3 ns outside.
[[timing.port]]
name = ["pu_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "fclk", "rst_n", "frst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

# SLICE POWER
# Each slice's supply pins carry that slice's whole power, as the slice's own sign-off gives it
# for the workload run (run S19: 200.9 mW, of which 157.1 mW in its memories).
[power.macro_mw]
ete_slice = 201.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift"]
reason = "test_mode holds both resets inactive in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.u_pointers.read_position_gray", "u_fill.u_pointers.write_gray", "u_request_fifo.u_pointers.read_position_gray", "u_request_fifo.u_pointers.write_gray", "u_writeback.u_pointers.g_release_later.released_gray", "u_writeback.u_pointers.write_gray"]
reason = "Gray-coded pointers of the fill, request and write-back FIFOs, each bit into a two-stage synchronizer of the other clock (top microarchitecture, 'Crossing FIFOs')"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].entry_q"]
to = ["u_request_fifo.head_q"]
reason = "request FIFO words, written on clk and taken into the fclk head register only once the fclk copy of the Gray write pointer, through its synchronizer, shows them written; a word does not change while it is shown"

# BEGIN POWER SOURCES (written by scripts/power_sources.py from revision B's routed DEF, with the layout ECO)
# END POWER SOURCES
