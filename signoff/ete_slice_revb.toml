include = "signoff/ete_slice.limits.toml"
name = "ete_slice-revb"
design = "build/revb/designs/ete_slice.json"

# Revision B's RTL and testbench are the patched copy that make revb-designs describes.
# LAYOUT OF REVISION B
# The routed DEF and GDS are those of the ECO on revision A's routed slice (make revb-eco and
# revb-finish), and the synthesized netlist is the patched RTL's, whose changed cones the ECO took.
[vars]
flow_build = "build/flow"

[files]
synth = "build/revb/flow/ete_slice/synth/ete_slice.v"
def = "$flow_build/ete_slice_revb/final.def"
gds = "$flow_build/ete_slice_revb/results/asap7/ete_slice/base/6_final.gds"

# The ECO starts from revision A's routed slice. Its ports, pins, outline and clock tree stay, and
# no cell of revision A moves. The exceptions are the 24 new flops on the clock leaves and the 32
# cells that the sweep removed in run R07 (build/flow/ete_slice_revb/eco/cells_changed.txt); an
# ECO run on another start lists its own.
[frozen]
start = "$flow_build/ete_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_config.margin*", "u_tracker.wait_margin*", "u_tracker.d_margin*", "_070156_", "_070157_",
  "_070158_", "_070159_", "_084370_", "_084371_", "_084376_", "_084852_", "_089409_", "_089410_",
  "_089412_", "_089413_", "_089414_", "_089416_", "_089417_", "_089419_", "_089975_", "_093640_",
  "_093641_", "_093642_", "_093643_", "rebuffer21576", "remap25920", "remap26079", "remap26080",
  "remap26200", "remap26202", "remap26203", "remap26258", "remap26259", "remap26931", "remap26939"
]
reason = "revision B is an ECO on revision A's routed slice: new flops join clock leaves, dead logic is swept, and repaired cells are legalized"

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

# ECO LIMITS
# The specification allows the ECO to add or resize at most 150 cells and move at most 400, against
# revision A's routed slice (the start of the [frozen] table).
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
