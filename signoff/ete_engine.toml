include = "signoff/ete_engine.limits.toml"
design = "designs/ete_engine.json"

[files]
synth = "build/flow/ete_engine/synth/ete_engine.v"
def = "build/flow/ete_engine/final.def"
gds = "build/flow/ete_engine/results/asap7/ete_engine/base/6_final.gds"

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
lef = "build/flow/ete_slice/abstract/ete_slice.lef"
gds = "build/flow/ete_slice/results/asap7/ete_slice/base/6_final.gds"
lib = { slow = "build/flow/ete_slice/abstract/ete_slice_WC.lib", typical = "build/flow/ete_slice/abstract/ete_slice_TC.lib", fast = "build/flow/ete_slice/abstract/ete_slice_BC.lib" }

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
