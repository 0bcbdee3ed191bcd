include = "signoff/ete_slice.limits.toml"
design = "designs/ete_slice.json"

# The layout is read from the flow's build folder, which a trial of the flow may move
# (-D flow_build=...).
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/ete_slice/synth/ete_slice.v"
def = "$flow_build/ete_slice/final.def"
gds = "$flow_build/ete_slice/results/asap7/ete_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ete_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS
# Each slice port meets a register of the top under the slice, which keeps 200 ps of the period.
[[timing.port]]
name = ["lk_*", "ri_*", "ro_*", "rq_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The scan ports run through the top to the engine's edge, so they keep the same share.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tester reaches every port in shift mode at 100 MHz, with 3 ns outside.
[[timing.port]]
name = ["lk_*", "ri_*", "ro_*", "rq_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
