export PLATFORM = asap7
export DESIGN_NAME = ete_slice
export DESIGN_NICKNAME = ete_slice

# INPUTS
export SYNTH_NETLIST_FILES = $(ETE_BUILD)/ete_slice/synth/ete_slice.v
export SDC_FILE = $(ETE_ROOT)/constraints/ete_slice.sdc
export ETE_SDC = $(SDC_FILE)
export ETE_FLOW = 1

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
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(ETE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ETE_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS = clk 0 47
export SCAN_CHAIN_LIMIT = 350

# CLOCK TREE
# Port budgets count from the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ETE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.010

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS = 1
