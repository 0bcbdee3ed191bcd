include = "signoff/ete_engine.limits.toml"
design = "designs/ete_engine.json"

# The layout is read from the flow's build folder, which a trial of the flow may move
# (-D flow_build=...).
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/ete_engine/synth/ete_engine.v"
def = "$flow_build/ete_engine/final.def"
gds = "$flow_build/ete_engine/results/asap7/ete_engine/base/6_final.gds"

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
lef = "$flow_build/ete_slice/abstract/ete_slice.lef"
gds = "$flow_build/ete_slice/results/asap7/ete_slice/base/6_final.gds"
lib = { slow = "$flow_build/ete_slice/abstract/ete_slice_WC.lib", typical = "$flow_build/ete_slice/abstract/ete_slice_TC.lib", fast = "$flow_build/ete_slice/abstract/ete_slice_BC.lib" }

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

# BEGIN POWER SOURCES (written by scripts/power_sources.py from the routed DEF; do not edit)
[power]
sources.VDD = [
  ["M9", 8.680, 8.680],
  ["M9", 8.680, 14.680],
  ["M9", 8.680, 42.680],
  ["M9", 8.680, 48.680],
  ["M9", 8.680, 54.680],
  ["M9", 8.680, 82.680],
  ["M9", 8.680, 88.680],
  ["M9", 8.680, 94.680],
  ["M9", 8.680, 122.680],
  ["M9", 8.680, 128.680],
  ["M9", 8.680, 134.680],
  ["M9", 8.680, 162.680],
  ["M9", 8.680, 168.680],
  ["M9", 8.680, 174.680],
  ["M9", 8.680, 202.680],
  ["M9", 8.680, 208.680],
  ["M9", 8.680, 214.680],
  ["M9", 8.680, 242.680],
  ["M9", 8.680, 248.680],
  ["M9", 8.680, 254.680],
  ["M9", 8.680, 282.680],
  ["M9", 8.680, 288.680],
  ["M9", 8.680, 294.680],
  ["M9", 8.680, 322.680],
  ["M9", 8.680, 328.680],
  ["M9", 8.680, 334.680],
  ["M9", 8.680, 362.680],
  ["M9", 8.680, 368.680],
  ["M9", 8.680, 374.680],
  ["M9", 48.680, 8.680],
  ["M9", 48.680, 14.680],
  ["M9", 48.680, 42.680],
  ["M9", 48.680, 48.680],
  ["M9", 48.680, 54.680],
  ["M9", 48.680, 82.680],
  ["M9", 48.680, 88.680],
  ["M9", 48.680, 94.680],
  ["M9", 48.680, 122.680],
  ["M9", 48.680, 128.680],
  ["M9", 48.680, 134.680],
  ["M9", 48.680, 162.680],
  ["M9", 48.680, 168.680],
  ["M9", 48.680, 174.680],
  ["M9", 48.680, 202.680],
  ["M9", 48.680, 208.680],
  ["M9", 48.680, 214.680],
  ["M9", 48.680, 242.680],
  ["M9", 48.680, 248.680],
  ["M9", 48.680, 254.680],
  ["M9", 48.680, 282.680],
  ["M9", 48.680, 288.680],
  ["M9", 48.680, 294.680],
  ["M9", 48.680, 322.680],
  ["M9", 48.680, 328.680],
  ["M9", 48.680, 334.680],
  ["M9", 48.680, 362.680],
  ["M9", 48.680, 368.680],
  ["M9", 48.680, 374.680],
  ["M9", 88.680, 8.680],
  ["M9", 88.680, 14.680],
  ["M9", 88.680, 42.680],
  ["M9", 88.680, 48.680],
  ["M9", 88.680, 54.680],
  ["M9", 88.680, 82.680],
  ["M9", 88.680, 88.680],
  ["M9", 88.680, 94.680],
  ["M9", 88.680, 122.680],
  ["M9", 88.680, 128.680],
  ["M9", 88.680, 134.680],
  ["M9", 88.680, 162.680],
  ["M9", 88.680, 168.680],
  ["M9", 88.680, 174.680],
  ["M9", 88.680, 202.680],
  ["M9", 88.680, 208.680],
  ["M9", 88.680, 214.680],
  ["M9", 88.680, 242.680],
  ["M9", 88.680, 248.680],
  ["M9", 88.680, 254.680],
  ["M9", 88.680, 282.680],
  ["M9", 88.680, 288.680],
  ["M9", 88.680, 294.680],
  ["M9", 88.680, 322.680],
  ["M9", 88.680, 328.680],
  ["M9", 88.680, 334.680],
  ["M9", 88.680, 362.680],
  ["M9", 88.680, 368.680],
  ["M9", 88.680, 374.680],
  ["M9", 128.680, 8.680],
  ["M9", 128.680, 14.680],
  ["M9", 128.680, 42.680],
  ["M9", 128.680, 48.680],
  ["M9", 128.680, 54.680],
  ["M9", 128.680, 82.680],
  ["M9", 128.680, 88.680],
  ["M9", 128.680, 94.680],
  ["M9", 128.680, 122.680],
  ["M9", 128.680, 128.680],
  ["M9", 128.680, 134.680],
  ["M9", 128.680, 162.680],
  ["M9", 128.680, 168.680],
  ["M9", 128.680, 174.680],
  ["M9", 128.680, 202.680],
  ["M9", 128.680, 208.680],
  ["M9", 128.680, 214.680],
  ["M9", 128.680, 242.680],
  ["M9", 128.680, 248.680],
  ["M9", 128.680, 254.680],
  ["M9", 128.680, 282.680],
  ["M9", 128.680, 288.680],
  ["M9", 128.680, 294.680],
  ["M9", 128.680, 322.680],
  ["M9", 128.680, 328.680],
  ["M9", 128.680, 334.680],
  ["M9", 128.680, 362.680],
  ["M9", 128.680, 368.680],
  ["M9", 128.680, 374.680],
  ["M9", 168.680, 8.680],
  ["M9", 168.680, 14.680],
  ["M9", 168.680, 42.680],
  ["M9", 168.680, 48.680],
  ["M9", 168.680, 54.680],
  ["M9", 168.680, 82.680],
  ["M9", 168.680, 88.680],
  ["M9", 168.680, 94.680],
  ["M9", 168.680, 122.680],
  ["M9", 168.680, 128.680],
  ["M9", 168.680, 134.680],
  ["M9", 168.680, 162.680],
  ["M9", 168.680, 168.680],
  ["M9", 168.680, 174.680],
  ["M9", 168.680, 202.680],
  ["M9", 168.680, 208.680],
  ["M9", 168.680, 214.680],
  ["M9", 168.680, 242.680],
  ["M9", 168.680, 248.680],
  ["M9", 168.680, 254.680],
  ["M9", 168.680, 282.680],
  ["M9", 168.680, 288.680],
  ["M9", 168.680, 294.680],
  ["M9", 168.680, 322.680],
  ["M9", 168.680, 328.680],
  ["M9", 168.680, 334.680],
  ["M9", 168.680, 362.680],
  ["M9", 168.680, 368.680],
  ["M9", 168.680, 374.680],
  ["M9", 208.680, 8.680],
  ["M9", 208.680, 14.680],
  ["M9", 208.680, 42.680],
  ["M9", 208.680, 48.680],
  ["M9", 208.680, 54.680],
  ["M9", 208.680, 82.680],
  ["M9", 208.680, 88.680],
  ["M9", 208.680, 94.680],
  ["M9", 208.680, 122.680],
  ["M9", 208.680, 128.680],
  ["M9", 208.680, 134.680],
  ["M9", 208.680, 162.680],
  ["M9", 208.680, 168.680],
  ["M9", 208.680, 174.680],
  ["M9", 208.680, 202.680],
  ["M9", 208.680, 208.680],
  ["M9", 208.680, 214.680],
  ["M9", 208.680, 242.680],
  ["M9", 208.680, 248.680],
  ["M9", 208.680, 254.680],
  ["M9", 208.680, 282.680],
  ["M9", 208.680, 288.680],
  ["M9", 208.680, 294.680],
  ["M9", 208.680, 322.680],
  ["M9", 208.680, 328.680],
  ["M9", 208.680, 334.680],
  ["M9", 208.680, 362.680],
  ["M9", 208.680, 368.680],
  ["M9", 208.680, 374.680],
  ["M9", 248.680, 8.680],
  ["M9", 248.680, 14.680],
  ["M9", 248.680, 42.680],
  ["M9", 248.680, 48.680],
  ["M9", 248.680, 54.680],
  ["M9", 248.680, 82.680],
  ["M9", 248.680, 88.680],
  ["M9", 248.680, 94.680],
  ["M9", 248.680, 122.680],
  ["M9", 248.680, 128.680],
  ["M9", 248.680, 134.680],
  ["M9", 248.680, 162.680],
  ["M9", 248.680, 168.680],
  ["M9", 248.680, 174.680],
  ["M9", 248.680, 202.680],
  ["M9", 248.680, 208.680],
  ["M9", 248.680, 214.680],
  ["M9", 248.680, 242.680],
  ["M9", 248.680, 248.680],
  ["M9", 248.680, 254.680],
  ["M9", 248.680, 282.680],
  ["M9", 248.680, 288.680],
  ["M9", 248.680, 294.680],
  ["M9", 248.680, 322.680],
  ["M9", 248.680, 328.680],
  ["M9", 248.680, 334.680],
  ["M9", 248.680, 362.680],
  ["M9", 248.680, 368.680],
  ["M9", 248.680, 374.680],
  ["M9", 288.680, 8.680],
  ["M9", 288.680, 14.680],
  ["M9", 288.680, 42.680],
  ["M9", 288.680, 48.680],
  ["M9", 288.680, 54.680],
  ["M9", 288.680, 82.680],
  ["M9", 288.680, 88.680],
  ["M9", 288.680, 94.680],
  ["M9", 288.680, 122.680],
  ["M9", 288.680, 128.680],
  ["M9", 288.680, 134.680],
  ["M9", 288.680, 162.680],
  ["M9", 288.680, 168.680],
  ["M9", 288.680, 174.680],
  ["M9", 288.680, 202.680],
  ["M9", 288.680, 208.680],
  ["M9", 288.680, 214.680],
  ["M9", 288.680, 242.680],
  ["M9", 288.680, 248.680],
  ["M9", 288.680, 254.680],
  ["M9", 288.680, 282.680],
  ["M9", 288.680, 288.680],
  ["M9", 288.680, 294.680],
  ["M9", 288.680, 322.680],
  ["M9", 288.680, 328.680],
  ["M9", 288.680, 334.680],
  ["M9", 288.680, 362.680],
  ["M9", 288.680, 368.680],
  ["M9", 288.680, 374.680],
  ["M9", 328.680, 8.680],
  ["M9", 328.680, 14.680],
  ["M9", 328.680, 42.680],
  ["M9", 328.680, 48.680],
  ["M9", 328.680, 54.680],
  ["M9", 328.680, 82.680],
  ["M9", 328.680, 88.680],
  ["M9", 328.680, 94.680],
  ["M9", 328.680, 122.680],
  ["M9", 328.680, 128.680],
  ["M9", 328.680, 134.680],
  ["M9", 328.680, 162.680],
  ["M9", 328.680, 168.680],
  ["M9", 328.680, 174.680],
  ["M9", 328.680, 202.680],
  ["M9", 328.680, 208.680],
  ["M9", 328.680, 214.680],
  ["M9", 328.680, 242.680],
  ["M9", 328.680, 248.680],
  ["M9", 328.680, 254.680],
  ["M9", 328.680, 282.680],
  ["M9", 328.680, 288.680],
  ["M9", 328.680, 294.680],
  ["M9", 328.680, 322.680],
  ["M9", 328.680, 328.680],
  ["M9", 328.680, 334.680],
  ["M9", 328.680, 362.680],
  ["M9", 328.680, 368.680],
  ["M9", 328.680, 374.680],
  ["M9", 368.680, 8.680],
  ["M9", 368.680, 14.680],
  ["M9", 368.680, 42.680],
  ["M9", 368.680, 48.680],
  ["M9", 368.680, 54.680],
  ["M9", 368.680, 82.680],
  ["M9", 368.680, 88.680],
  ["M9", 368.680, 94.680],
  ["M9", 368.680, 122.680],
  ["M9", 368.680, 128.680],
  ["M9", 368.680, 134.680],
  ["M9", 368.680, 162.680],
  ["M9", 368.680, 168.680],
  ["M9", 368.680, 174.680],
  ["M9", 368.680, 202.680],
  ["M9", 368.680, 208.680],
  ["M9", 368.680, 214.680],
  ["M9", 368.680, 242.680],
  ["M9", 368.680, 248.680],
  ["M9", 368.680, 254.680],
  ["M9", 368.680, 282.680],
  ["M9", 368.680, 288.680],
  ["M9", 368.680, 294.680],
  ["M9", 368.680, 322.680],
  ["M9", 368.680, 328.680],
  ["M9", 368.680, 334.680],
  ["M9", 368.680, 362.680],
  ["M9", 368.680, 368.680],
  ["M9", 368.680, 374.680],
  ["M9", 408.680, 8.680],
  ["M9", 408.680, 14.680],
  ["M9", 408.680, 42.680],
  ["M9", 408.680, 48.680],
  ["M9", 408.680, 54.680],
  ["M9", 408.680, 82.680],
  ["M9", 408.680, 88.680],
  ["M9", 408.680, 94.680],
  ["M9", 408.680, 122.680],
  ["M9", 408.680, 128.680],
  ["M9", 408.680, 134.680],
  ["M9", 408.680, 162.680],
  ["M9", 408.680, 168.680],
  ["M9", 408.680, 174.680],
  ["M9", 408.680, 202.680],
  ["M9", 408.680, 208.680],
  ["M9", 408.680, 214.680],
  ["M9", 408.680, 242.680],
  ["M9", 408.680, 248.680],
  ["M9", 408.680, 254.680],
  ["M9", 408.680, 282.680],
  ["M9", 408.680, 288.680],
  ["M9", 408.680, 294.680],
  ["M9", 408.680, 322.680],
  ["M9", 408.680, 328.680],
  ["M9", 408.680, 334.680],
  ["M9", 408.680, 362.680],
  ["M9", 408.680, 368.680],
  ["M9", 408.680, 374.680],
  ["M9", 448.680, 8.680],
  ["M9", 448.680, 14.680],
  ["M9", 448.680, 42.680],
  ["M9", 448.680, 48.680],
  ["M9", 448.680, 54.680],
  ["M9", 448.680, 82.680],
  ["M9", 448.680, 88.680],
  ["M9", 448.680, 94.680],
  ["M9", 448.680, 122.680],
  ["M9", 448.680, 128.680],
  ["M9", 448.680, 134.680],
  ["M9", 448.680, 162.680],
  ["M9", 448.680, 168.680],
  ["M9", 448.680, 174.680],
  ["M9", 448.680, 202.680],
  ["M9", 448.680, 208.680],
  ["M9", 448.680, 214.680],
  ["M9", 448.680, 242.680],
  ["M9", 448.680, 248.680],
  ["M9", 448.680, 254.680],
  ["M9", 448.680, 282.680],
  ["M9", 448.680, 288.680],
  ["M9", 448.680, 294.680],
  ["M9", 448.680, 322.680],
  ["M9", 448.680, 328.680],
  ["M9", 448.680, 334.680],
  ["M9", 448.680, 362.680],
  ["M9", 448.680, 368.680],
  ["M9", 448.680, 374.680],
  ["M9", 488.680, 8.680],
  ["M9", 488.680, 14.680],
  ["M9", 488.680, 42.680],
  ["M9", 488.680, 48.680],
  ["M9", 488.680, 54.680],
  ["M9", 488.680, 82.680],
  ["M9", 488.680, 88.680],
  ["M9", 488.680, 94.680],
  ["M9", 488.680, 122.680],
  ["M9", 488.680, 128.680],
  ["M9", 488.680, 134.680],
  ["M9", 488.680, 162.680],
  ["M9", 488.680, 168.680],
  ["M9", 488.680, 174.680],
  ["M9", 488.680, 202.680],
  ["M9", 488.680, 208.680],
  ["M9", 488.680, 214.680],
  ["M9", 488.680, 242.680],
  ["M9", 488.680, 248.680],
  ["M9", 488.680, 254.680],
  ["M9", 488.680, 282.680],
  ["M9", 488.680, 288.680],
  ["M9", 488.680, 294.680],
  ["M9", 488.680, 322.680],
  ["M9", 488.680, 328.680],
  ["M9", 488.680, 334.680],
  ["M9", 488.680, 362.680],
  ["M9", 488.680, 368.680],
  ["M9", 488.680, 374.680],
  ["M9", 528.680, 8.680],
  ["M9", 528.680, 14.680],
  ["M9", 528.680, 42.680],
  ["M9", 528.680, 48.680],
  ["M9", 528.680, 54.680],
  ["M9", 528.680, 82.680],
  ["M9", 528.680, 88.680],
  ["M9", 528.680, 94.680],
  ["M9", 528.680, 122.680],
  ["M9", 528.680, 128.680],
  ["M9", 528.680, 134.680],
  ["M9", 528.680, 162.680],
  ["M9", 528.680, 168.680],
  ["M9", 528.680, 174.680],
  ["M9", 528.680, 202.680],
  ["M9", 528.680, 208.680],
  ["M9", 528.680, 214.680],
  ["M9", 528.680, 242.680],
  ["M9", 528.680, 248.680],
  ["M9", 528.680, 254.680],
  ["M9", 528.680, 282.680],
  ["M9", 528.680, 288.680],
  ["M9", 528.680, 294.680],
  ["M9", 528.680, 322.680],
  ["M9", 528.680, 328.680],
  ["M9", 528.680, 334.680],
  ["M9", 528.680, 362.680],
  ["M9", 528.680, 368.680],
  ["M9", 528.680, 374.680],
  ["M9", 568.680, 8.680],
  ["M9", 568.680, 14.680],
  ["M9", 568.680, 42.680],
  ["M9", 568.680, 48.680],
  ["M9", 568.680, 54.680],
  ["M9", 568.680, 82.680],
  ["M9", 568.680, 88.680],
  ["M9", 568.680, 94.680],
  ["M9", 568.680, 122.680],
  ["M9", 568.680, 128.680],
  ["M9", 568.680, 134.680],
  ["M9", 568.680, 162.680],
  ["M9", 568.680, 168.680],
  ["M9", 568.680, 174.680],
  ["M9", 568.680, 202.680],
  ["M9", 568.680, 208.680],
  ["M9", 568.680, 214.680],
  ["M9", 568.680, 242.680],
  ["M9", 568.680, 248.680],
  ["M9", 568.680, 254.680],
  ["M9", 568.680, 282.680],
  ["M9", 568.680, 288.680],
  ["M9", 568.680, 294.680],
  ["M9", 568.680, 322.680],
  ["M9", 568.680, 328.680],
  ["M9", 568.680, 334.680],
  ["M9", 568.680, 362.680],
  ["M9", 568.680, 368.680],
  ["M9", 568.680, 374.680],
  ["M9", 608.680, 8.680],
  ["M9", 608.680, 14.680],
  ["M9", 608.680, 42.680],
  ["M9", 608.680, 48.680],
  ["M9", 608.680, 54.680],
  ["M9", 608.680, 82.680],
  ["M9", 608.680, 88.680],
  ["M9", 608.680, 94.680],
  ["M9", 608.680, 122.680],
  ["M9", 608.680, 128.680],
  ["M9", 608.680, 134.680],
  ["M9", 608.680, 162.680],
  ["M9", 608.680, 168.680],
  ["M9", 608.680, 174.680],
  ["M9", 608.680, 202.680],
  ["M9", 608.680, 208.680],
  ["M9", 608.680, 214.680],
  ["M9", 608.680, 242.680],
  ["M9", 608.680, 248.680],
  ["M9", 608.680, 254.680],
  ["M9", 608.680, 282.680],
  ["M9", 608.680, 288.680],
  ["M9", 608.680, 294.680],
  ["M9", 608.680, 322.680],
  ["M9", 608.680, 328.680],
  ["M9", 608.680, 334.680],
  ["M9", 608.680, 362.680],
  ["M9", 608.680, 368.680],
  ["M9", 608.680, 374.680],
]
sources.VSS = [
  ["M9", 26.080, 20.080],
  ["M9", 26.080, 26.080],
  ["M9", 26.080, 32.080],
  ["M9", 26.080, 60.080],
  ["M9", 26.080, 66.080],
  ["M9", 26.080, 72.080],
  ["M9", 26.080, 100.080],
  ["M9", 26.080, 106.080],
  ["M9", 26.080, 112.080],
  ["M9", 26.080, 140.080],
  ["M9", 26.080, 146.080],
  ["M9", 26.080, 152.080],
  ["M9", 26.080, 180.080],
  ["M9", 26.080, 186.080],
  ["M9", 26.080, 192.080],
  ["M9", 26.080, 220.080],
  ["M9", 26.080, 226.080],
  ["M9", 26.080, 232.080],
  ["M9", 26.080, 260.080],
  ["M9", 26.080, 266.080],
  ["M9", 26.080, 272.080],
  ["M9", 26.080, 300.080],
  ["M9", 26.080, 306.080],
  ["M9", 26.080, 312.080],
  ["M9", 26.080, 340.080],
  ["M9", 26.080, 346.080],
  ["M9", 26.080, 352.080],
  ["M9", 26.080, 380.080],
  ["M9", 26.080, 386.080],
  ["M9", 66.080, 20.080],
  ["M9", 66.080, 26.080],
  ["M9", 66.080, 32.080],
  ["M9", 66.080, 60.080],
  ["M9", 66.080, 66.080],
  ["M9", 66.080, 72.080],
  ["M9", 66.080, 100.080],
  ["M9", 66.080, 106.080],
  ["M9", 66.080, 112.080],
  ["M9", 66.080, 140.080],
  ["M9", 66.080, 146.080],
  ["M9", 66.080, 152.080],
  ["M9", 66.080, 180.080],
  ["M9", 66.080, 186.080],
  ["M9", 66.080, 192.080],
  ["M9", 66.080, 220.080],
  ["M9", 66.080, 226.080],
  ["M9", 66.080, 232.080],
  ["M9", 66.080, 260.080],
  ["M9", 66.080, 266.080],
  ["M9", 66.080, 272.080],
  ["M9", 66.080, 300.080],
  ["M9", 66.080, 306.080],
  ["M9", 66.080, 312.080],
  ["M9", 66.080, 340.080],
  ["M9", 66.080, 346.080],
  ["M9", 66.080, 352.080],
  ["M9", 66.080, 380.080],
  ["M9", 66.080, 386.080],
  ["M9", 106.080, 20.080],
  ["M9", 106.080, 26.080],
  ["M9", 106.080, 32.080],
  ["M9", 106.080, 60.080],
  ["M9", 106.080, 66.080],
  ["M9", 106.080, 72.080],
  ["M9", 106.080, 100.080],
  ["M9", 106.080, 106.080],
  ["M9", 106.080, 112.080],
  ["M9", 106.080, 140.080],
  ["M9", 106.080, 146.080],
  ["M9", 106.080, 152.080],
  ["M9", 106.080, 180.080],
  ["M9", 106.080, 186.080],
  ["M9", 106.080, 192.080],
  ["M9", 106.080, 220.080],
  ["M9", 106.080, 226.080],
  ["M9", 106.080, 232.080],
  ["M9", 106.080, 260.080],
  ["M9", 106.080, 266.080],
  ["M9", 106.080, 272.080],
  ["M9", 106.080, 300.080],
  ["M9", 106.080, 306.080],
  ["M9", 106.080, 312.080],
  ["M9", 106.080, 340.080],
  ["M9", 106.080, 346.080],
  ["M9", 106.080, 352.080],
  ["M9", 106.080, 380.080],
  ["M9", 106.080, 386.080],
  ["M9", 146.080, 20.080],
  ["M9", 146.080, 26.080],
  ["M9", 146.080, 32.080],
  ["M9", 146.080, 60.080],
  ["M9", 146.080, 66.080],
  ["M9", 146.080, 72.080],
  ["M9", 146.080, 100.080],
  ["M9", 146.080, 106.080],
  ["M9", 146.080, 112.080],
  ["M9", 146.080, 140.080],
  ["M9", 146.080, 146.080],
  ["M9", 146.080, 152.080],
  ["M9", 146.080, 180.080],
  ["M9", 146.080, 186.080],
  ["M9", 146.080, 192.080],
  ["M9", 146.080, 220.080],
  ["M9", 146.080, 226.080],
  ["M9", 146.080, 232.080],
  ["M9", 146.080, 260.080],
  ["M9", 146.080, 266.080],
  ["M9", 146.080, 272.080],
  ["M9", 146.080, 300.080],
  ["M9", 146.080, 306.080],
  ["M9", 146.080, 312.080],
  ["M9", 146.080, 340.080],
  ["M9", 146.080, 346.080],
  ["M9", 146.080, 352.080],
  ["M9", 146.080, 380.080],
  ["M9", 146.080, 386.080],
  ["M9", 186.080, 20.080],
  ["M9", 186.080, 26.080],
  ["M9", 186.080, 32.080],
  ["M9", 186.080, 60.080],
  ["M9", 186.080, 66.080],
  ["M9", 186.080, 72.080],
  ["M9", 186.080, 100.080],
  ["M9", 186.080, 106.080],
  ["M9", 186.080, 112.080],
  ["M9", 186.080, 140.080],
  ["M9", 186.080, 146.080],
  ["M9", 186.080, 152.080],
  ["M9", 186.080, 180.080],
  ["M9", 186.080, 186.080],
  ["M9", 186.080, 192.080],
  ["M9", 186.080, 220.080],
  ["M9", 186.080, 226.080],
  ["M9", 186.080, 232.080],
  ["M9", 186.080, 260.080],
  ["M9", 186.080, 266.080],
  ["M9", 186.080, 272.080],
  ["M9", 186.080, 300.080],
  ["M9", 186.080, 306.080],
  ["M9", 186.080, 312.080],
  ["M9", 186.080, 340.080],
  ["M9", 186.080, 346.080],
  ["M9", 186.080, 352.080],
  ["M9", 186.080, 380.080],
  ["M9", 186.080, 386.080],
  ["M9", 226.080, 20.080],
  ["M9", 226.080, 26.080],
  ["M9", 226.080, 32.080],
  ["M9", 226.080, 60.080],
  ["M9", 226.080, 66.080],
  ["M9", 226.080, 72.080],
  ["M9", 226.080, 100.080],
  ["M9", 226.080, 106.080],
  ["M9", 226.080, 112.080],
  ["M9", 226.080, 140.080],
  ["M9", 226.080, 146.080],
  ["M9", 226.080, 152.080],
  ["M9", 226.080, 180.080],
  ["M9", 226.080, 186.080],
  ["M9", 226.080, 192.080],
  ["M9", 226.080, 220.080],
  ["M9", 226.080, 226.080],
  ["M9", 226.080, 232.080],
  ["M9", 226.080, 260.080],
  ["M9", 226.080, 266.080],
  ["M9", 226.080, 272.080],
  ["M9", 226.080, 300.080],
  ["M9", 226.080, 306.080],
  ["M9", 226.080, 312.080],
  ["M9", 226.080, 340.080],
  ["M9", 226.080, 346.080],
  ["M9", 226.080, 352.080],
  ["M9", 226.080, 380.080],
  ["M9", 226.080, 386.080],
  ["M9", 266.080, 20.080],
  ["M9", 266.080, 26.080],
  ["M9", 266.080, 32.080],
  ["M9", 266.080, 60.080],
  ["M9", 266.080, 66.080],
  ["M9", 266.080, 72.080],
  ["M9", 266.080, 100.080],
  ["M9", 266.080, 106.080],
  ["M9", 266.080, 112.080],
  ["M9", 266.080, 140.080],
  ["M9", 266.080, 146.080],
  ["M9", 266.080, 152.080],
  ["M9", 266.080, 180.080],
  ["M9", 266.080, 186.080],
  ["M9", 266.080, 192.080],
  ["M9", 266.080, 220.080],
  ["M9", 266.080, 226.080],
  ["M9", 266.080, 232.080],
  ["M9", 266.080, 260.080],
  ["M9", 266.080, 266.080],
  ["M9", 266.080, 272.080],
  ["M9", 266.080, 300.080],
  ["M9", 266.080, 306.080],
  ["M9", 266.080, 312.080],
  ["M9", 266.080, 340.080],
  ["M9", 266.080, 346.080],
  ["M9", 266.080, 352.080],
  ["M9", 266.080, 380.080],
  ["M9", 266.080, 386.080],
  ["M9", 306.080, 20.080],
  ["M9", 306.080, 26.080],
  ["M9", 306.080, 32.080],
  ["M9", 306.080, 60.080],
  ["M9", 306.080, 66.080],
  ["M9", 306.080, 72.080],
  ["M9", 306.080, 100.080],
  ["M9", 306.080, 106.080],
  ["M9", 306.080, 112.080],
  ["M9", 306.080, 140.080],
  ["M9", 306.080, 146.080],
  ["M9", 306.080, 152.080],
  ["M9", 306.080, 180.080],
  ["M9", 306.080, 186.080],
  ["M9", 306.080, 192.080],
  ["M9", 306.080, 220.080],
  ["M9", 306.080, 226.080],
  ["M9", 306.080, 232.080],
  ["M9", 306.080, 260.080],
  ["M9", 306.080, 266.080],
  ["M9", 306.080, 272.080],
  ["M9", 306.080, 300.080],
  ["M9", 306.080, 306.080],
  ["M9", 306.080, 312.080],
  ["M9", 306.080, 340.080],
  ["M9", 306.080, 346.080],
  ["M9", 306.080, 352.080],
  ["M9", 306.080, 380.080],
  ["M9", 306.080, 386.080],
  ["M9", 346.080, 20.080],
  ["M9", 346.080, 26.080],
  ["M9", 346.080, 32.080],
  ["M9", 346.080, 60.080],
  ["M9", 346.080, 66.080],
  ["M9", 346.080, 72.080],
  ["M9", 346.080, 100.080],
  ["M9", 346.080, 106.080],
  ["M9", 346.080, 112.080],
  ["M9", 346.080, 140.080],
  ["M9", 346.080, 146.080],
  ["M9", 346.080, 152.080],
  ["M9", 346.080, 180.080],
  ["M9", 346.080, 186.080],
  ["M9", 346.080, 192.080],
  ["M9", 346.080, 220.080],
  ["M9", 346.080, 226.080],
  ["M9", 346.080, 232.080],
  ["M9", 346.080, 260.080],
  ["M9", 346.080, 266.080],
  ["M9", 346.080, 272.080],
  ["M9", 346.080, 300.080],
  ["M9", 346.080, 306.080],
  ["M9", 346.080, 312.080],
  ["M9", 346.080, 340.080],
  ["M9", 346.080, 346.080],
  ["M9", 346.080, 352.080],
  ["M9", 346.080, 380.080],
  ["M9", 346.080, 386.080],
  ["M9", 386.080, 20.080],
  ["M9", 386.080, 26.080],
  ["M9", 386.080, 32.080],
  ["M9", 386.080, 60.080],
  ["M9", 386.080, 66.080],
  ["M9", 386.080, 72.080],
  ["M9", 386.080, 100.080],
  ["M9", 386.080, 106.080],
  ["M9", 386.080, 112.080],
  ["M9", 386.080, 140.080],
  ["M9", 386.080, 146.080],
  ["M9", 386.080, 152.080],
  ["M9", 386.080, 180.080],
  ["M9", 386.080, 186.080],
  ["M9", 386.080, 192.080],
  ["M9", 386.080, 220.080],
  ["M9", 386.080, 226.080],
  ["M9", 386.080, 232.080],
  ["M9", 386.080, 260.080],
  ["M9", 386.080, 266.080],
  ["M9", 386.080, 272.080],
  ["M9", 386.080, 300.080],
  ["M9", 386.080, 306.080],
  ["M9", 386.080, 312.080],
  ["M9", 386.080, 340.080],
  ["M9", 386.080, 346.080],
  ["M9", 386.080, 352.080],
  ["M9", 386.080, 380.080],
  ["M9", 386.080, 386.080],
  ["M9", 426.080, 20.080],
  ["M9", 426.080, 26.080],
  ["M9", 426.080, 32.080],
  ["M9", 426.080, 60.080],
  ["M9", 426.080, 66.080],
  ["M9", 426.080, 72.080],
  ["M9", 426.080, 100.080],
  ["M9", 426.080, 106.080],
  ["M9", 426.080, 112.080],
  ["M9", 426.080, 140.080],
  ["M9", 426.080, 146.080],
  ["M9", 426.080, 152.080],
  ["M9", 426.080, 180.080],
  ["M9", 426.080, 186.080],
  ["M9", 426.080, 192.080],
  ["M9", 426.080, 220.080],
  ["M9", 426.080, 226.080],
  ["M9", 426.080, 232.080],
  ["M9", 426.080, 260.080],
  ["M9", 426.080, 266.080],
  ["M9", 426.080, 272.080],
  ["M9", 426.080, 300.080],
  ["M9", 426.080, 306.080],
  ["M9", 426.080, 312.080],
  ["M9", 426.080, 340.080],
  ["M9", 426.080, 346.080],
  ["M9", 426.080, 352.080],
  ["M9", 426.080, 380.080],
  ["M9", 426.080, 386.080],
  ["M9", 466.080, 20.080],
  ["M9", 466.080, 26.080],
  ["M9", 466.080, 32.080],
  ["M9", 466.080, 60.080],
  ["M9", 466.080, 66.080],
  ["M9", 466.080, 72.080],
  ["M9", 466.080, 100.080],
  ["M9", 466.080, 106.080],
  ["M9", 466.080, 112.080],
  ["M9", 466.080, 140.080],
  ["M9", 466.080, 146.080],
  ["M9", 466.080, 152.080],
  ["M9", 466.080, 180.080],
  ["M9", 466.080, 186.080],
  ["M9", 466.080, 192.080],
  ["M9", 466.080, 220.080],
  ["M9", 466.080, 226.080],
  ["M9", 466.080, 232.080],
  ["M9", 466.080, 260.080],
  ["M9", 466.080, 266.080],
  ["M9", 466.080, 272.080],
  ["M9", 466.080, 300.080],
  ["M9", 466.080, 306.080],
  ["M9", 466.080, 312.080],
  ["M9", 466.080, 340.080],
  ["M9", 466.080, 346.080],
  ["M9", 466.080, 352.080],
  ["M9", 466.080, 380.080],
  ["M9", 466.080, 386.080],
  ["M9", 506.080, 20.080],
  ["M9", 506.080, 26.080],
  ["M9", 506.080, 32.080],
  ["M9", 506.080, 60.080],
  ["M9", 506.080, 66.080],
  ["M9", 506.080, 72.080],
  ["M9", 506.080, 100.080],
  ["M9", 506.080, 106.080],
  ["M9", 506.080, 112.080],
  ["M9", 506.080, 140.080],
  ["M9", 506.080, 146.080],
  ["M9", 506.080, 152.080],
  ["M9", 506.080, 180.080],
  ["M9", 506.080, 186.080],
  ["M9", 506.080, 192.080],
  ["M9", 506.080, 220.080],
  ["M9", 506.080, 226.080],
  ["M9", 506.080, 232.080],
  ["M9", 506.080, 260.080],
  ["M9", 506.080, 266.080],
  ["M9", 506.080, 272.080],
  ["M9", 506.080, 300.080],
  ["M9", 506.080, 306.080],
  ["M9", 506.080, 312.080],
  ["M9", 506.080, 340.080],
  ["M9", 506.080, 346.080],
  ["M9", 506.080, 352.080],
  ["M9", 506.080, 380.080],
  ["M9", 506.080, 386.080],
  ["M9", 546.080, 20.080],
  ["M9", 546.080, 26.080],
  ["M9", 546.080, 32.080],
  ["M9", 546.080, 60.080],
  ["M9", 546.080, 66.080],
  ["M9", 546.080, 72.080],
  ["M9", 546.080, 100.080],
  ["M9", 546.080, 106.080],
  ["M9", 546.080, 112.080],
  ["M9", 546.080, 140.080],
  ["M9", 546.080, 146.080],
  ["M9", 546.080, 152.080],
  ["M9", 546.080, 180.080],
  ["M9", 546.080, 186.080],
  ["M9", 546.080, 192.080],
  ["M9", 546.080, 220.080],
  ["M9", 546.080, 226.080],
  ["M9", 546.080, 232.080],
  ["M9", 546.080, 260.080],
  ["M9", 546.080, 266.080],
  ["M9", 546.080, 272.080],
  ["M9", 546.080, 300.080],
  ["M9", 546.080, 306.080],
  ["M9", 546.080, 312.080],
  ["M9", 546.080, 340.080],
  ["M9", 546.080, 346.080],
  ["M9", 546.080, 352.080],
  ["M9", 546.080, 380.080],
  ["M9", 546.080, 386.080],
  ["M9", 586.080, 20.080],
  ["M9", 586.080, 26.080],
  ["M9", 586.080, 32.080],
  ["M9", 586.080, 60.080],
  ["M9", 586.080, 66.080],
  ["M9", 586.080, 72.080],
  ["M9", 586.080, 100.080],
  ["M9", 586.080, 106.080],
  ["M9", 586.080, 112.080],
  ["M9", 586.080, 140.080],
  ["M9", 586.080, 146.080],
  ["M9", 586.080, 152.080],
  ["M9", 586.080, 180.080],
  ["M9", 586.080, 186.080],
  ["M9", 586.080, 192.080],
  ["M9", 586.080, 220.080],
  ["M9", 586.080, 226.080],
  ["M9", 586.080, 232.080],
  ["M9", 586.080, 260.080],
  ["M9", 586.080, 266.080],
  ["M9", 586.080, 272.080],
  ["M9", 586.080, 300.080],
  ["M9", 586.080, 306.080],
  ["M9", 586.080, 312.080],
  ["M9", 586.080, 340.080],
  ["M9", 586.080, 346.080],
  ["M9", 586.080, 352.080],
  ["M9", 586.080, 380.080],
  ["M9", 586.080, 386.080],
  ["M9", 626.080, 20.080],
  ["M9", 626.080, 26.080],
  ["M9", 626.080, 32.080],
  ["M9", 626.080, 60.080],
  ["M9", 626.080, 66.080],
  ["M9", 626.080, 72.080],
  ["M9", 626.080, 100.080],
  ["M9", 626.080, 106.080],
  ["M9", 626.080, 112.080],
  ["M9", 626.080, 140.080],
  ["M9", 626.080, 146.080],
  ["M9", 626.080, 152.080],
  ["M9", 626.080, 180.080],
  ["M9", 626.080, 186.080],
  ["M9", 626.080, 192.080],
  ["M9", 626.080, 220.080],
  ["M9", 626.080, 226.080],
  ["M9", 626.080, 232.080],
  ["M9", 626.080, 260.080],
  ["M9", 626.080, 266.080],
  ["M9", 626.080, 272.080],
  ["M9", 626.080, 300.080],
  ["M9", 626.080, 306.080],
  ["M9", 626.080, 312.080],
  ["M9", 626.080, 340.080],
  ["M9", 626.080, 346.080],
  ["M9", 626.080, 352.080],
  ["M9", 626.080, 380.080],
  ["M9", 626.080, 386.080],
]
# END POWER SOURCES
