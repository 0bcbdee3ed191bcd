include = "signoff/ete_slice.limits.toml"
name = "ete_slice-revb"
design = "build/revb/designs/ete_slice.json"

# Revision B's RTL and testbench are the patched copy that make revb-designs describes.
# LAYOUT OF REVISION B
# The synthesized netlist, the routed DEF and GDS of the ECO on revision A's routed slice, and the
# [frozen] table whose start is revision A's routed database, belong to the layout ECO and are
# filled in with it. The function checks (lock, design, bench, mutants, coverage) need none of them.
[vars]
flow_build = "build/flow"

[files]
synth = "build/revb/flow/ete_slice/synth/ete_slice.v"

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
