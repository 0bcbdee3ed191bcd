include tools/tools.mk

BUILD := build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_THREADS ?= 4
MUTANT_THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVELS := ete_slice ete_engine
STAGES := synth floorplan place cts grt route finish
CHECKS := def timing check early drc

.PHONY: all ci designs route-trial slice-views pictures power-sources tools-check FORCE \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) $(CHECKS) bench mutants coverage route-timing))
all: ete_engine-place

# RTL
COMMON_RTL ?= rtl/common/ete_pkg.sv $(filter-out rtl/common/ete_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL ?= rtl/slice/ete_slice_pkg.sv $(filter-out rtl/slice/ete_slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))

# LIBRARIES
# Synthesis and placement timing use the slow corner in all three thresholds, memories last.
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Plain flops must map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan. The
# platform sets this list itself, so it is given on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SLICE VIEWS
# The top places the slice from its LEF and timing views, taken from the routed slice with its
# extracted parasitics.
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_ABSTRACT := $(FLOW_BUILD)/ete_slice/abstract
SLICE_VIEWS := $(SLICE_ABSTRACT)/ete_slice.lef $(foreach corner,WC TC BC,$(SLICE_ABSTRACT)/ete_slice_$(corner).lib)

# LEVELS
ete_slice_MACROS := fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
ete_slice_RTL = $(COMMON_RTL) $(SLICE_RTL)
ete_slice_LIBS = $(CELL_LIBS) $(foreach macro,$(ete_slice_MACROS),$(LIB_DIR)/$(macro).lib)
ete_slice_LEFS = $(CELL_LEFS) $(foreach macro,$(ete_slice_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ete_slice_BLACKBOXES :=

ete_engine_MACROS := fakeregfile_64x64 fakeram_256x64
ete_engine_RTL = $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)
ete_engine_LIBS = $(CELL_LIBS) $(foreach macro,$(ete_engine_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(SLICE_ABSTRACT)/ete_slice_WC.lib
ete_engine_LEFS = $(CELL_LEFS) $(foreach macro,$(ete_engine_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(SLICE_ABSTRACT)/ete_slice.lef
ete_engine_BLACKBOXES := ete_slice

# LAYOUT STAGES
# Each stage saves its database and runs again only when the database before it, or the content
# of one of its own inputs, changed.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  ETE_ROOT=$(CURDIR) ETE_BUILD=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(FLOW_TOOL_VARIABLES) $(FLOW_TOOL_VARIABLES_$(1)) $(FLOW_OVERRIDES)

FLOORPLAN_INPUTS = flow/$(1)/config.mk flow/$(1)/pins.tcl flow/pin_row.tcl flow/$(1)/macros.tcl \
  flow/clock_source.tcl flow/$(1)/pdn.tcl flow/scan_swap.tcl $(if $(filter ete_engine,$(1)),$(SLICE_VIEWS))
PLACE_INPUTS = flow/scan_stitch.tcl flow/clock_source.tcl flow/place_repair.tcl flow/fixed_sites.tcl \
  $(if $(filter ete_engine,$(1)),flow/slice_ports.tcl,flow/ete_slice/port_buffers.tcl) $(FLOW_TOOL_INPUTS_$(1))
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_source.tcl constraints/$(1).sdc flow/$(1)/config.mk \
  $(if $(filter ete_engine,$(1)),flow/ete_engine/pre_cts.tcl flow/ete_engine/grid_after_place.tcl \
    flow/ete_engine/pdn.tcl flow/ete_engine/post_cts.tcl \
    flow/ete_engine/scan_restitch.tcl flow/ete_engine/gate_enable_skew.tcl \
    flow/ete_engine/clock_balance.tcl flow/ete_engine/clock_branch.tcl,flow/ete_slice/post_cts.tcl)
GRT_INPUTS = flow/$(1)/config.mk flow/pre_global_route.tcl
ROUTE_INPUTS = flow/$(1)/config.mk $(FLOW_TOOL_ROUTE_INPUTS_$(1)) \
  $(if $(filter ete_engine,$(1)),flow/ete_engine/clock_eco.tcl flow/ete_engine/clock_branch.tcl \
    flow/ete_engine/eco_edit.tcl)
FINISH_INPUTS = flow/$(1)/config.mk flow/final_report.tcl $(if $(filter ete_engine,$(1)),flow/ete_engine/upper_layers.tcl \
  flow/ete_engine/port_clock_eco.tcl flow/ete_engine/input_port_eco.tcl flow/ete_engine/clock_branch.tcl \
  flow/ete_engine/eco_edit.tcl \
  flow/pre_global_route.tcl)

define level_rules
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# synthesis
$(FLOW_BUILD)/$(1)/synth/$(1).v: $$($(1)_RTL) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk \
    $(if $(filter ete_engine,$(1)),$(SLICE_VIEWS))
	@mkdir -p $$(@D)
	$$(synthesize)
	@touch $$@
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_NETLIST = $(CURDIR)/$(FLOW_BUILD)/$(1)/synth/$(1).v
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_TOP = $(1)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_RTL = $$($(1)_RTL)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_LIBS = $$($(1)_LIBS)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_LEFS = $(CELL_LEFS)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_SDC = constraints/$(1).sdc
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_BLACKBOXES = $$($(1)_BLACKBOXES)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_DONT_USE = $(DONT_USE)
$(FLOW_BUILD)/$(1)/synth/$(1).v: export SYNTH_THREADS = $(FLOW_THREADS)

$$($(1)_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/$(1)/synth/$(1).v
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call ORFS,$(1)) do-1_synth

# content of each stage's own inputs
$(FLOW_BUILD)/$(1)/stamps/%.sum: FORCE
	@mkdir -p $$(@D)
	@md5sum $$(call $$(shell echo $$* | tr a-z A-Z)_INPUTS,$(1)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $(FLOW_BUILD)/$(1)/stamps/floorplan.sum
	$$(call ORFS,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/$(1)/stamps/place.sum
	$$(call ORFS,$(1)) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(FLOW_BUILD)/$(1)/stamps/cts.sum
	$$(call ORFS,$(1)) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(FLOW_BUILD)/$(1)/stamps/grt.sum
	$$(call ORFS,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/$(1)/stamps/route.sum
	$$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $(FLOW_BUILD)/$(1)/stamps/finish.sum
	$$(call ORFS,$(1)) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb \
    $(if $(filter ete_engine,$(1)),$(FLOW_BUILD)/ete_slice/results/asap7/ete_slice/base/6_final.gds)
	$$(call ORFS,$(1)) do-gds

# routed design as DEF, for the sign-off command
$(FLOW_BUILD)/$(1)/final.def: $$($(1)_RESULTS)/6_final.odb
	ETE_DB=$$< ETE_DEF=$$@ $(PNR_RUN) scripts/write_def.tcl > $(FLOW_BUILD)/$(1)/final_def.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/final_def.log; false)

# placed design as DEF, for the sign-off command and the floorplan check
$(FLOW_BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb
	ETE_DB=$$< ETE_DEF=$$@ $(PNR_RUN) scripts/write_def.tcl > $(FLOW_BUILD)/$(1)/placed_def.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/placed_def.log; false)

# slow-corner timing of the placed design, with its worst paths by unit
$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	@ETE_LIBS="$$($(1)_LIBS)" ETE_DB=$$< ETE_SDC=constraints/$(1).sdc ETE_LEVEL=$(1) \
	  ETE_ESTIMATE_SETTINGS=$(ESTIMATE_SETTINGS_$(1)) $(ESTIMATE_RULES) \
	  ETE_REPORT=$(FLOW_BUILD)/$(1)/place_timing.txt ETE_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/place_timing.tcl > $(FLOW_BUILD)/$(1)/place_timing.log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL|PENDING) " $(FLOW_BUILD)/$(1)/place_timing.log; \
	  if [ $$$$status -ne 0 ]; then tail -3 $(FLOW_BUILD)/$(1)/place_timing.log; exit 1; fi

$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-finish: $$($(1)_RESULTS)/6_final.gds $(FLOW_BUILD)/$(1)/final.def
$(1)-def: $(FLOW_BUILD)/$(1)/placed.def

# router violations left by detailed routing, and by a level's routed ECOs (ROUTER_REPORTS_level:
# the clock ECO ahead of the fillers, and the port register and input port ECOs of the final stage); each report
# lists one line per violation
ROUTER_REPORTS_ete_engine = 5_3_clock_eco_drc.rpt 6_port_clock_eco_drc.rpt 6_input_port_eco_drc.rpt
$(1)-drc: $$($(1)_RESULTS)/6_final.odb
	@for report in $$(addprefix $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/,5_route_drc.rpt $$(ROUTER_REPORTS_$(1))); do \
	  test -f $$$$report || { echo "FAIL $(1) router: no report $$$$report"; exit 1; }; \
	  count=$$$$(grep -c "^violation type" $$$$report); \
	  if [ $$$$count -eq 0 ]; then echo "PASS $(1) router: no violations in $$$$(basename $$$$report)"; \
	  else echo "FAIL $(1) router: $$$$count violations in $$$$report"; exit 1; fi; \
	done

$(1)-check: $(FLOW_BUILD)/$(1)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config flow/$(1)/config.mk \
	  --lef $$($(1)_LEFS) --pending signoff/pending

$(1)-early: $(FLOW_BUILD)/$(1)/placed.def
	signoff run signoff/$(1).toml --early $$< --out $(BUILD)/signoff/$(1).early

$(1)-bench:
	signoff run signoff/$(1).toml --only lock,design,bench --out $(BUILD)/signoff/$(1).bench

$(1)-mutants:
	signoff run signoff/$(1).toml --only lock,design,bench,mutants -j $(MUTANT_THREADS) \
	  --out $(BUILD)/signoff/$(1).mutants

$(1)-coverage:
	signoff run signoff/$(1).toml --only lock,design,coverage --out $(BUILD)/signoff/$(1).coverage
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SLICE VIEWS FOR THE TOP
# One session for each corner, since with several loaded every view gets the slow corner's
# clock to output. The LEF comes from the slow corner's session.
SLICE_MACRO_LIBS := $(foreach macro,$(ete_slice_MACROS),$(LIB_DIR)/$(macro).lib)
SLICE_VIEW_LIBS_WC = $(CELL_LIBS) $(SLICE_MACRO_LIBS)
SLICE_VIEW_LIBS_TC = $(subst _SS_,_TT_,$(CELL_LIBS)) $(SLICE_MACRO_LIBS)
SLICE_VIEW_LIBS_BC = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SLICE_MACRO_LIBS)
SLICE_VIEW_SPEF = $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),$(ete_slice_RESULTS)/6_final.spef)
SLICE_VIEW_INPUTS = $(ete_slice_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb flow/write_views.tcl constraints/ete_slice.sdc

$(SLICE_ABSTRACT)/ete_slice_%.lib: $(SLICE_VIEW_INPUTS)
	@mkdir -p $(@D)
	@echo "slice view $*"
	@ETE_LIBS="$(SLICE_VIEW_LIBS_$*)" ETE_DB=$< ETE_SDC=constraints/ete_slice.sdc ETE_CORNER=$* \
	  ETE_LIB=$@ $(if $(filter WC,$*),ETE_LEF=$(@D)/ete_slice.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(SLICE_VIEW_SPEF),ETE_SPEF=$(SLICE_VIEW_SPEF)) \
	  $(PNR_RUN) flow/write_views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; false)

$(SLICE_ABSTRACT)/ete_slice.lef: $(SLICE_ABSTRACT)/ete_slice_WC.lib

slice-views: $(SLICE_VIEWS)

# STRIP TRIAL
# Global routing of the placed top, with a congestion picture, decides the strip height.
$(FLOW_BUILD)/ete_engine/route_trial/congestion.rpt: $(ete_engine_RESULTS)/3_place.odb flow/route_trial.tcl
	@mkdir -p $(@D)
	@ETE_DB=$< ETE_OUT=$(@D) ETE_THREADS=$(FLOW_THREADS) ETE_LIBS="$(ete_engine_LIBS)" ETE_SDC=constraints/ete_engine.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/route_trial.tcl > $(@D)/route_trial.log 2>&1 \
	  || (tail -20 $(@D)/route_trial.log; false)

# The picture is drawn by KLayout's Python module, which the machine's own Python holds.
PICTURE_PYTHON ?= $(PYTHON_EXE)
$(FLOW_BUILD)/ete_engine/route_trial/congestion.png: $(FLOW_BUILD)/ete_engine/route_trial/congestion.rpt \
    scripts/congestion_picture.py
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) scripts/congestion_picture.py --def $(<D)/placed.def \
	  --lef $(ete_engine_LEFS) --report $< --png $@

route-trial: $(FLOW_BUILD)/ete_engine/route_trial/congestion.png

# DESIGN DESCRIPTIONS
# designs/*.json follow the RTL folders and the testbench's runs in tb/tb.mk.
designs:
	$(PYTHON) scripts/design_json.py

# CONTINUOUS INTEGRATION
# The sign-off command's checks of the RTL and the testbench (lock, design, bench, mutants and,
# from the RTL freeze on, coverage) run beside the flow, each into a log of its own, since they
# share nothing with it. The run fails at the end if any step failed.
CI_FUNCTION_STEPS := ete_slice-mutants ete_engine-mutants ete_slice-coverage ete_engine-coverage revb-sim
CI_FLOW_STEPS := ete_slice-place ete_slice-timing ete_slice-early ete_slice-check \
  ete_slice-finish ete_slice-drc ete_slice-route-timing ete_slice-equiv revb-eco revb-check \
  ete_engine-place ete_engine-timing ete_engine-early ete_engine-check \
  scan-flush reset-xcheck ete_engine-cts scan-flush-cts \
  ete_engine-finish ete_engine-drc ete_engine-route-timing ete_engine-equiv
CI_LOGS := $(BUILD)/ci

ci: tools-check
	@mkdir -p $(CI_LOGS); failed=""; \
	for step in $(CI_FUNCTION_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for step in $(CI_FUNCTION_STEPS); do \
	  echo "== $$step"; \
	  grep -E "^(FAIL|OPEN|PENDING|ERROR)|SIGNOFF" $(CI_LOGS)/$$step.log; \
	  [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# LAYOUT PICTURES
# A small picture of each placed level for the README and runs/, drawn from its DEF.
PICTURE_PROGRAM ?= openroad
PICTURE_WIDTH_ete_slice := 420
PICTURE_WIDTH_ete_engine := 900
runs/%_placed.png: $(FLOW_BUILD)/%/placed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen ETE_LEFS="$($*_LEFS)" ETE_DEF=$< ETE_PNG=$@ ETE_WIDTH=$(PICTURE_WIDTH_$*) \
	  $(PICTURE_PROGRAM) -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$*/picture.log; false)

runs/%_routed.png: $(FLOW_BUILD)/%/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen ETE_LEFS="$($*_LEFS)" ETE_DEF=$< ETE_PNG=$@ ETE_WIDTH=$(PICTURE_WIDTH_$*) ETE_VIEW=routed \
	  $(PICTURE_PROGRAM) -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/$*/picture_routed.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$*/picture_routed.log; false)

pictures: runs/ete_slice_placed.png runs/ete_engine_placed.png runs/ete_slice_routed.png runs/ete_engine_routed.png

# SUPPLY BUMPS
# The bumps on the top's M9 straps are written into its sign-off configuration from the routed
# DEF, between the markers of the [power] table, and committed with it.
power-sources: $(FLOW_BUILD)/ete_engine/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --toml signoff/ete_engine.toml
	$(PYTHON) scripts/power_sources.py --def $< --toml signoff/ete_engine_revb.toml

# TESTBENCH AND PROTOCOL MODELS
include tb/tb.mk
include tb/gates.mk
include model/murphi/model.mk
include scripts/signoff.mk
include scripts/cells.mk
include tools/equiv.mk
include scripts/handoff.mk
include eco/eco.mk
include flow/revb.mk

# ROUTED TIMING
# Each routed level is timed with the flow's extracted parasitics and its clock tree: setup at the
# slow corner, hold at the fast one, each corner in a session of its own. Negative slack fails
# unless signoff/pending lists timing/LEVEL/route/CLOCK or timing/LEVEL/route/hold.
define route_timing_rules
$(1)-route-timing-%: $$($(1)_RESULTS)/6_final.odb
	@test -f $$($(1)_RESULTS)/6_final.spef || { echo "FAIL timing/$(1)/route: no $$($(1)_RESULTS)/6_final.spef"; exit 1; }
	@ETE_LIBS="$$(call corner_libs,$(1),$$*)" ETE_DB=$$< ETE_SPEF=$$($(1)_RESULTS)/6_final.spef \
	  ETE_SDC=constraints/$(1).sdc ETE_LEVEL=$(1) ETE_STAGE=route ETE_VERDICT=$$(if $$(filter SS,$$*),setup,hold) \
	  ETE_REPORT=$(FLOW_BUILD)/$(1)/route_timing_$$*.txt ETE_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/place_timing.tcl > $(FLOW_BUILD)/$(1)/route_timing_$$*.log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL|PENDING) " $(FLOW_BUILD)/$(1)/route_timing_$$*.log; \
	  if [ $$$$status -ne 0 ]; then tail -3 $(FLOW_BUILD)/$(1)/route_timing_$$*.log; exit 1; fi

$(1)-route-timing: $(1)-route-timing-SS $(1)-route-timing-FF
endef

$(foreach level,$(LEVELS),$(eval $(call route_timing_rules,$(level))))
