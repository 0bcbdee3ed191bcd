export PLATFORM = asap7
export DESIGN_NAME = ete_engine
export DESIGN_NICKNAME = ete_engine

# INPUTS
export SYNTH_NETLIST_FILES = $(ETE_BUILD)/ete_engine/synth/ete_engine.v
export SDC_FILE = $(ETE_ROOT)/constraints/ete_engine.sdc
export ETE_SDC = $(SDC_FILE)
export ETE_FLOW = 1

# LIBRARIES
# All three thresholds are free to synthesis and repair, and LVT, the first, gives the clock tree.
# The slices come from their own build, with a view for each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
MACROS = fakeregfile_64x64 fakeram_256x64
SLICE_VIEWS = $(ETE_BUILD)/ete_slice/abstract
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/ete_slice.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/ete_slice_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/ete_slice_BC.lib
export GDS_ALLOW_EMPTY = fake.*
# The slices' layout comes from their own build.
export ADDITIONAL_GDS = $(ETE_BUILD)/ete_slice/results/asap7/ete_slice/base/6_final.gds

# FLOORPLAN
# Four slices of 152.712 by 273.240 um with 8.64 um channels, over a strip of 123.66 um (458 rows)
# whose height global routing set (floorplan note, "Strip height"). The die is 1.60:1.
export DIE_AREA = 0 0 638.928 399.060
export CORE_AREA = 1.080 1.080 637.848 397.980
export FOOTPRINT_TCL = $(ETE_ROOT)/flow/ete_engine/pins.tcl
export POST_FLOORPLAN_TCL = $(ETE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ETE_ROOT)/flow/ete_engine/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ETE_ROOT)/flow/ete_engine/pdn.tcl

# PLACEMENT
# Every slice output gets a buffer at its pin, and the registers that take slice outputs are
# placed 45% of the way from their pin to the mean place of that pin on the four slices and 45%
# of the way down the strip, before global placement. A density of 0.64 leaves the strip's M2
# room: at 0.68 global routing overflowed 4,928 gcell edges by 5,092 tracks with the slice of
# the lanes' forwarding, and the routed repair could not place its buffers (run record
# "Layout of the mended slice").
export PLACE_DENSITY = 0.64
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ETE_ROOT)/flow/slice_ports.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_SL
export PORT_REGISTER_SHARE = 0.45
export PORT_REGISTER_ROWS = 60
export LOOKUP_REGISTER_REACH = 150
export POST_GLOBAL_PLACE_TCL = $(ETE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ETE_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS = clk 0 119 fclk 120 127
export SCAN_CHAIN_LIMIT = 350

# CLOCK TREE
# The tree is built for the top's registers first, with the memories' and the slices' clock pins
# off the net. The slices' branch follows, balanced by the insertion delay of their timing views
# against that tree. The memories are then hung on the register tree, and the scan chains are
# stitched again along it, so that shift hops stay within a branch. Port budgets count from the
# built tree, so the SDC is read again before repair. After repair, registers that launch failing
# clock-gate enables are clocked higher up their own branch, and repair runs again. The hold
# margin is in ps, as the SDC.
export ETE_MEMORIES = $(MACROS)
export PRE_CTS_TCL = $(ETE_ROOT)/flow/ete_engine/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ETE_ROOT)/flow/ete_engine/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# After the first repair (clock_balance.tcl): test_mode's nets are repaired with its case lifted,
# port registers clocked over 25 ps after their clock's mean move up their branch, and each
# slice's clock pin gets up to six clock buffers of its own while the paths out of the slice
# keep over 10 ps more slack than those into it and each buffer brings the two nearer.
export ETE_PORT_LATE = 25
export ETE_SLICE_DELAY_CELL = BUFx4_ASAP7_75t_R
export ETE_SLICE_DELAY_MAX = 6
export ETE_SLICE_DELAY_GAP = 10
# The walk that orders each chain covers the flops of two chains at a time, in order of x, and
# prices a step east or west at eight steps north or south.
export ETE_SCAN_COLUMN = 2
export ETE_SCAN_ACROSS = 8

# ROUTING
# The strip's buses run along M4 and M6 and cross on M5 and M7. The slices block M1 to M6 and M7
# runs north-south, so the strip's M2, M4 and M6 carry every east-west wire, and global routing
# ran out of them across the middle of the strip. These layers keep back only 15, 5 and 0% of
# their tracks.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(ETE_ROOT)/flow/pre_global_route.tcl
export ETE_LAYER_ADJUSTMENTS = M2 0.15 M3 0.25 M4 0.05 M5 0.15 M6 0.0 M7 0.10
# The repair that the stage runs after the first global route found 3 limit violations but added
# 65,860 buffers, and routing again after it overflowed by 39,716 tracks (run record "Top global
# routing", T26). Timing is repaired after the clock tree and, where routing leaves a miss, by ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# The repair of the routed design keeps the same hold margin as the clock tree's; the routing
# stage sees only variables of its own, so it gets the margin under this name. It aims 5 ps
# above zero setup slack and keeps 10% of each slew limit in hand, since on T33 sign-off's
# extraction read 2.5 ps less slack than the flow's, and a 130 um wire that the repair left
# broke the slew limit by 80 ps there (run record "Top clock balance after the tree").
export ETE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ETE_SETUP_MARGIN = 5
export ETE_SLEW_MARGIN = 10
# After the routed repair, registers that the balance after the tree hung on an upper net of the
# tree get a chain of one to three buffers (BUFx4f or BUFx12f, SLVT) among them, fed from that
# net or one above it whose driver is at most 150 ps earlier, whichever chain comes nearest their
# arrival before; on T42 these 29 registers saw up to 117 ps of clock slew at TT (sign-off T42S)
# against 60 ps (flow/ete_engine/clock_eco.tcl).
export ETE_ROUTED_ECO = $(ETE_ROOT)/flow/ete_engine/clock_eco.tcl
export ETE_CLOCK_ECO_CELLS = BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export ETE_CLOCK_ECO_DEPTH = 3
export ETE_CLOCK_ECO_CLIMB = 150
# A slice whose clock pin stands over 20 ps further ahead of the top's registers that face it
# than the slice that stands least ahead gets clock buffers (ETE_SLICE_DELAY_CELL) at its pin in
# the same ECO, while they bring it nearer; ETE_SLICE_DELAY_MAX counts those of the tree step.
export ETE_SLICE_LAG = 20

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis, so
# they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(ETE_ROOT)/flow/ete_engine/upper_layers.tcl
export POST_FINAL_REPORT_TCL = $(ETE_ROOT)/flow/final_report.tcl

export SKIP_REPORT_METRICS = 1
