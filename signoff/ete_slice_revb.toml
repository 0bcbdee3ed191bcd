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
# no cell of revision A moves. The exceptions are the 24 new flops on the clock leaves and the 30
# cells that the sweep removed in run R12 (build/flow/ete_slice_revb/eco/cells_changed.txt); an
# ECO run on another start lists its own.
[frozen]
start = "$flow_build/ete_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_config.margin*", "u_tracker.wait_margin*", "u_tracker.d_margin*", "_069892_", "_079059_",
  "_085784_", "_088966_", "_088968_", "_088971_", "_088974_", "_088977_", "_088979_", "_088984_",
  "_088985_", "_088988_", "_088991_", "_088994_", "_088997_", "_088998_", "_089001_", "_089003_",
  "_089004_", "_089005_", "_089006_", "_089007_", "_092646_", "_092647_", "_092648_",
  "rebuffer13256", "rebuffer18782", "rebuffer18784", "rebuffer3313", "rebuffer3318"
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
