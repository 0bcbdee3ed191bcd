export PLATFORM = asap7
export DESIGN_NAME = ete_slice
export DESIGN_NICKNAME = ete_slice

# INPUTS
export SYNTH_NETLIST_FILES = $(ETE_BUILD)/ete_slice/synth/ete_slice.v
export SDC_FILE = $(ETE_ROOT)/constraints/ete_slice.sdc
export ETE_SDC = $(SDC_FILE)
export ETE_FLOW = 1
# Port setup is repaired this many ps beyond the budgets (constraints, "Ports").
export ETE_PORT_MARGIN = 100

# LIBRARIES
# All three thresholds are free to synthesis and repair, and LVT, the first, gives the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Outline (14,928 + cell area) / 0.6 at 1:1.8, from the trial synthesis and the top's strip
# trial (floorplan note, "Slice").
export DIE_AREA = 0 0 152.712 273.240
export CORE_AREA = 1.080 1.080 151.632 272.160
export FOOTPRINT_TCL = $(ETE_ROOT)/flow/ete_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(ETE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ETE_ROOT)/flow/ete_slice/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ETE_ROOT)/flow/ete_slice/pdn.tcl

# PLACEMENT
# The port buffers are fixed at their pins after global placement, ahead of repair.
export PLACE_DENSITY = 0.68
export PRE_RESIZE_TCL = $(ETE_ROOT)/flow/ete_slice/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(ETE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ETE_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS = clk 0 47
export SCAN_CHAIN_LIMIT = 350

# CLOCK TREE
# The memories' clock pins are hung on the register tree once it is built. Port budgets count
# from the built tree, so the SDC is read again before repair. The hold margin, in ps as the
# SDC, covers the difference between placement estimates and extraction and the few ps that
# flat timing at the top loses against the slice alone.
export ETE_MEMORIES = $(MACROS)
export PRE_CTS_TCL = $(ETE_ROOT)/flow/pre_cts.tcl

# Left to itself the tree builder took RVT buffers, and 370 ps of insertion delay cost some
# 20 ps of setup to the derates on the branches below the common root (run S15). LVT buffers
# took 70 ps off the tree and 10 ps off the worst miss (S16), and the tree is now built of SLVT
# buffers, which are some 800 of the slice's 80,000 cells.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ETE_ROOT)/flow/ete_slice/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
# The stock reserve of 25% on every layer left 219 gcell edges over capacity, all on the
# horizontal layers at the hot-store pins and the south pin row (run S12). The layers above
# M3, which pins reach only by vias, keep less, and the horizontal layers that still ran one
# track over at those two places less again (runs S13 and S14).
export PRE_GLOBAL_ROUTE_TCL = $(ETE_ROOT)/flow/pre_global_route.tcl
export ETE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05

# FINISH
export POST_FINAL_REPORT_TCL = $(ETE_ROOT)/flow/final_report.tcl

export SKIP_REPORT_METRICS = 1
