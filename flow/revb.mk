# REVISION B LAYOUT ECO
# Revision B's slice is made from revision A's routed slice by a script: the patched RTL's
# synthesis gives the changed registers' cones, which go into the routed database, and only the
# new cells are placed and their nets routed. The results stand as a layout of their own beside
# revision A's. The Makefile includes this file after eco/eco.mk.
REVB_LEVEL := ete_slice_revb
REVB_LEVEL_BUILD := $(FLOW_BUILD)/$(REVB_LEVEL)
REVB_RESULTS := $(REVB_LEVEL_BUILD)/results/asap7/ete_slice/base
REVB_REPORTS := $(REVB_LEVEL_BUILD)/reports/asap7/ete_slice/base
REVB_ECO := $(REVB_LEVEL_BUILD)/eco
REVB_START := $(ete_slice_RESULTS)
REVB_NETLIST := $(REVB_FLOW)/ete_slice/synth/ete_slice.v
REVB_ABSTRACT := $(REVB_LEVEL_BUILD)/abstract
REVB_VIEWS := $(REVB_ABSTRACT)/ete_slice.lef $(foreach corner,WC TC BC,$(REVB_ABSTRACT)/ete_slice_$(corner).lib)

# Limits of the ECO (specification, "Revision B"), and the room that the new flops may take on
# the clock leaves and scan chains.
REVB_MAX_CHANGED := 150
REVB_MAX_MOVED := 400
REVB_MARGIN_RESET := 2
REVB_LEAF_SINKS := 56
REVB_CHAIN_ADDITIONS := 4

# The patch is repaired on its routed wires at periods that step down to the clock's own, by
# these amounts in ps, to a setup margin in ps. Cells within the reach (um) of a new cell may
# make room for a larger one. Nets within the slew margin (%) of the limit get buffers, and the
# last repair keeps its own margin (ps): at 3 ps it resized 9 cells of revision A and the ECO
# counted 151, at 1 ps it buffered as well and counted 257 (run record "Revision B layout ECO").
REVB_REPAIR_STEPS := 200 160 120 90 60 40 20 10 0
REVB_SETUP_MARGIN := 3
REVB_REPAIR_REACH := 6
REVB_SLEW_MARGIN := 5
REVB_FINAL_MARGIN := 2

# The routing settings are the slice flow's own.
slice_setting = $(shell sed -n 's/^export $(1) = //p' flow/ete_slice/config.mk)
REVB_ROUTING := MIN_ROUTING_LAYER=$(call slice_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call slice_setting,MIN_CLK_ROUTING_LAYER) \
  ETE_LAYER_ADJUSTMENTS="$(call slice_setting,ETE_LAYER_ADJUSTMENTS)" \
  SCAN_CHAIN_LIMIT=$(call slice_setting,SCAN_CHAIN_LIMIT)

.PHONY: revb-eco revb-finish revb-check revb-counts revb-drc revb-views revb-scan-flush

# PATCHED NETLIST
# The synthesis of the patched RTL runs in its own make, which rebuilds it only when its inputs
# changed, and its content decides a new patch.
$(REVB_ECO)/netlist.sum: FORCE $(REVB_STAMP)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory revb-synth
	@md5sum $(REVB_NETLIST) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# START
# Revision A's routed slice is read as it stands and never built from here, so that the ECO
# can't start an earlier layout stage. Its content and the content of the ECO's own inputs and
# scripts decide a new run, never their dates, so that a fresh checkout over a built tree keeps
# revision B's layout and GDS as they are.
$(REVB_ECO)/start.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(REVB_START)/6_final.odb || { echo "no routed slice $(REVB_START)/6_final.odb: build ete_slice-finish first"; exit 1; }
	@md5sum $(REVB_START)/6_final.odb $(REVB_START)/5_route.sdc flow/ete_slice_revb/eco.tcl \
	  flow/ete_slice_revb/netlist_patch.py constraints/ete_slice.sdc flow/ete_slice/config.mk \
	  scripts/write_netlist.tcl scripts/eco_counts.tcl > $@.new
	@echo "settings $(REVB_LEAF_SINKS) $(REVB_CHAIN_ADDITIONS) $(REVB_REPAIR_STEPS) $(REVB_SETUP_MARGIN)" \
	  "$(REVB_REPAIR_REACH) $(REVB_SLEW_MARGIN) $(REVB_FINAL_MARGIN)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(REVB_ECO)/start.v: $(REVB_ECO)/start.sum
	@ETE_DB=$(REVB_START)/6_final.odb ETE_NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(REVB_ECO)/start.log 2>&1 \
	  || (tail -20 $(REVB_ECO)/start.log; false)

# FUNCTIONAL PATCH
REVB_PATCH_ARGUMENTS = --liberty $(ete_slice_LIBS) --skip-port scan_out --dont-use $(foreach pattern,$(DONT_USE),'$(pattern)')

# Among the layout's nets that carry a net of the patch, the one driven nearest to the register
# being patched is taken, so the patch reads the cell list of revision A's slice.
$(REVB_ECO)/patch.tcl: $(REVB_ECO)/start.v $(REVB_ECO)/netlist.sum $(REVB_ECO)/cells_start.txt
	@echo "revision B: patch of $(REVB_NETLIST) against revision A's routed slice"
	@$(PYTHON) flow/ete_slice_revb/netlist_patch.py patch $(REVB_PATCH_ARGUMENTS) --old $< --new $(REVB_NETLIST) \
	  --placement $(REVB_ECO)/cells_start.txt --out $@ > $(REVB_ECO)/patch.log 2>&1 \
	  || { tail -5 $(REVB_ECO)/patch.log; rm -f $@; exit 1; }
	@grep -E "^(CHANGED|PATCH)" $(REVB_ECO)/patch.log | sed 's/^/  /'

# LAYOUT ECO
# The stage ends with the patched layout's netlist compared with the patched synthesis at every
# register, memory and output, so that a wrong patch stops here.
$(REVB_RESULTS)/5_route.odb: $(REVB_ECO)/patch.tcl $(REVB_ECO)/start.sum
	@mkdir -p $(@D) $(REVB_REPORTS)
	@echo "revision B: layout ECO"
	@ETE_LIBS="$(ete_slice_LIBS)" ETE_START_DB=$(REVB_START)/6_final.odb ETE_SDC=constraints/ete_slice.sdc \
	  ETE_PATCH=$(REVB_ECO)/patch.tcl ETE_OUT_DB=$@ ETE_REPORTS=$(REVB_REPORTS) ETE_ROOT=$(CURDIR) \
	  ETE_THREADS=$(FLOW_THREADS) ETE_LEAF_SINKS=$(REVB_LEAF_SINKS) ETE_CHAIN_ADDITIONS=$(REVB_CHAIN_ADDITIONS) \
	  ETE_REPAIR_STEPS="$(REVB_REPAIR_STEPS)" ETE_SETUP_MARGIN=$(REVB_SETUP_MARGIN) ETE_REPAIR_REACH=$(REVB_REPAIR_REACH) \
	  ETE_SLEW_MARGIN=$(REVB_SLEW_MARGIN) ETE_FINAL_MARGIN=$(REVB_FINAL_MARGIN) ETE_DONT_USE="$(DONT_USE)" \
	  ETE_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) $(REVB_ROUTING) \
	  $(PNR_RUN) flow/ete_slice_revb/eco.tcl > $(REVB_ECO)/eco.log 2>&1 \
	  || { tail -20 $(REVB_ECO)/eco.log; rm -f $@; exit 1; }
	@grep -E "FLW-02|DPL-9537|RSZ-9960" $(REVB_ECO)/eco.log | sed 's/^/  /'
	@cp $(REVB_START)/5_route.sdc $(REVB_RESULTS)/5_route.sdc
	@ETE_DB=$@ ETE_NETLIST=$(REVB_ECO)/eco.v $(PNR_RUN) scripts/write_netlist.tcl > $(REVB_ECO)/eco_netlist.log 2>&1 \
	  || { tail -20 $(REVB_ECO)/eco_netlist.log; rm -f $@; exit 1; }
	@$(PYTHON) flow/ete_slice_revb/netlist_patch.py compare $(REVB_PATCH_ARGUMENTS) --old $(REVB_ECO)/eco.v \
	  --new $(REVB_NETLIST) > $(REVB_ECO)/compare.log 2>&1; status=$$?; \
	  grep -E "^(DIFFER|MISSING)" $(REVB_ECO)/compare.log | head -20; grep "^COMPARE" $(REVB_ECO)/compare.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q "^COMPARE PASS" $(REVB_ECO)/compare.log; then \
	    tail -3 $(REVB_ECO)/compare.log; rm -f $@; exit 1; fi

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/5_route.odb
	$(call ORFS,$(REVB_LEVEL)) do-finish

revb-eco: $(REVB_RESULTS)/6_final.odb

# FINISH
$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	$(call ORFS,$(REVB_LEVEL)) do-gds

$(REVB_LEVEL_BUILD)/final.def: $(REVB_RESULTS)/6_final.odb
	ETE_DB=$< ETE_DEF=$@ $(PNR_RUN) scripts/write_def.tcl > $(REVB_LEVEL_BUILD)/final_def.log 2>&1 \
	  || (tail -20 $(REVB_LEVEL_BUILD)/final_def.log; false)

# Views for the top, one session for each corner, as revision A's.
$(REVB_ABSTRACT)/ete_slice_%.lib: $(REVB_RESULTS)/6_final.odb flow/write_views.tcl constraints/ete_slice.sdc
	@mkdir -p $(@D)
	@echo "revision B slice view $*"
	@ETE_LIBS="$(SLICE_VIEW_LIBS_$*)" ETE_DB=$< ETE_SDC=constraints/ete_slice.sdc ETE_CORNER=$* \
	  ETE_LIB=$@ $(if $(filter WC,$*),ETE_LEF=$(@D)/ete_slice.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ETE_SPEF=$(REVB_RESULTS)/6_final.spef \
	  $(PNR_RUN) flow/write_views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; false)

$(REVB_ABSTRACT)/ete_slice.lef: $(REVB_ABSTRACT)/ete_slice_WC.lib

revb-views: $(REVB_VIEWS)

revb-finish: $(REVB_RESULTS)/6_final.gds $(REVB_LEVEL_BUILD)/final.def revb-views

# COUNTS
# Cells added, resized and moved against revision A's routed slice, the margin's reset value,
# and the slack of the compare and the new flops at SS (setup) and FF (hold) on the extracted
# parasitics. Any figure past its limit, or missing, fails.
REVB_ENDPOINTS := compare u_tracker.e_beats*/D margin u_config.margin*/D wait_margin u_tracker.wait_margin*/D \
  d_margin u_tracker.d_margin*/D read_back u_config.response_value*/D

$(REVB_ECO)/cells_start.txt: $(REVB_ECO)/start.sum
	@ETE_MODE=cells ETE_DB=$(REVB_START)/6_final.odb ETE_OUT=$@ $(PNR_RUN) scripts/eco_counts.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }

$(REVB_ECO)/cells_final.txt: $(REVB_RESULTS)/6_final.odb scripts/eco_counts.tcl
	@ETE_MODE=cells ETE_DB=$< ETE_OUT=$@ $(PNR_RUN) scripts/eco_counts.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }

$(REVB_ECO)/timing_%.txt: $(REVB_RESULTS)/6_final.odb scripts/eco_counts.tcl constraints/ete_slice.sdc
	@ETE_MODE=timing ETE_LIBS="$(call corner_libs,ete_slice,$*)" ETE_DB=$< ETE_SPEF=$(REVB_RESULTS)/6_final.spef \
	  ETE_SDC=constraints/ete_slice.sdc ETE_CHECK=$(if $(filter SS,$*),setup,hold) ETE_ENDPOINTS="$(REVB_ENDPOINTS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) ETE_OUT=$@ $(PNR_RUN) scripts/eco_counts.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }

$(REVB_ECO)/reset.txt: $(REVB_RESULTS)/6_final.odb flow/ete_slice_revb/netlist_patch.py
	@$(PYTHON) flow/ete_slice_revb/netlist_patch.py reset --liberty $(ete_slice_LIBS) --new $(REVB_RESULTS)/6_final.v \
	  --register u_config.margin --reset-register reset_n --reset-level 0 > $@ 2>&1 || { cat $@; rm -f $@; exit 1; }

revb-counts: $(REVB_ECO)/cells_start.txt $(REVB_ECO)/cells_final.txt $(REVB_ECO)/timing_SS.txt \
    $(REVB_ECO)/timing_FF.txt $(REVB_ECO)/reset.txt
	@$(PYTHON) scripts/eco_counts.py --start $(REVB_ECO)/cells_start.txt --final $(REVB_ECO)/cells_final.txt \
	  --timing $(REVB_ECO)/timing_SS.txt $(REVB_ECO)/timing_FF.txt --reset $(REVB_ECO)/reset.txt \
	  --reset-value $(REVB_MARGIN_RESET) --max-changed $(REVB_MAX_CHANGED) --max-moved $(REVB_MAX_MOVED) \
	  --list $(REVB_ECO)/cells_changed.txt

# ROUTER CHECK
revb-drc:
	@report=$(REVB_REPORTS)/5_route_drc.rpt; \
	  test -f $$report || { echo "FAIL $(REVB_LEVEL) router: no report $$report"; exit 1; }; \
	  count=$$(grep -c "^violation type" $$report); \
	  if [ $$count -eq 0 ]; then echo "PASS $(REVB_LEVEL) router: no violations in $$(basename $$report)"; \
	  else echo "FAIL $(REVB_LEVEL) router: $$count violations in $$report"; exit 1; fi

# EQUIVALENCE
ete_slice_revb_EQUIV_LEVEL := ete_slice
ete_slice_revb_EQUIV_RTL = $(REVB_COMMON_RTL) $(REVB_SLICE_RTL)
ete_slice_revb_EQUIV_DB := $(REVB_RESULTS)/6_final.odb
ete_slice_revb_EQUIV_DEPS := $(REVB_STAMP)
$(eval $(call equiv_revision_rules,ete_slice_revb))

revb-check: revb-counts revb-drc ete_slice_revb-equiv

# SCAN FLUSH
# The gate-level flush of the slice, on revision B's netlist and chain report.
revb-scan-flush:
	@$(MAKE) --no-print-directory scan-flush-ete_slice GATES_SLICE_DB=$(REVB_RESULTS)/6_final.odb \
	  GATES_SLICE_CHAINS=$(REVB_REPORTS)/scan_chains.txt GATES_OUT=$(GATES_BUILD)/revb

# FLAT TIMING AND TARGETS
# Revision A's checks, with revision B's routed slice in every copy under revision A's top.
REVB_CHECK_VARIABLES = TARGETS_DB_ete_slice=$(REVB_RESULTS)/6_final.odb FLAT_BUILD=$(REVB)/flat_timing \
  TARGETS_BUILD=$(REVB)/targets
.PHONY: revb-flat-timing revb-targets-check
revb-flat-timing revb-targets-check: revb-%:
	@$(MAKE) --no-print-directory $* $(REVB_CHECK_VARIABLES)

# TOP OF REVISION B
# The top keeps revision A's routed layout, since the slice's pins and views stand as they were,
# and only its GDS is merged again around revision B's slice.
REVB_TOP_BUILD := $(FLOW_BUILD)/ete_engine_revb
REVB_TOP_RESULTS := $(REVB_TOP_BUILD)/results/asap7/ete_engine/base
REVB_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

$(REVB_TOP_RESULTS)/6_final.odb: FORCE
	@mkdir -p $(@D)
	@for file in $(REVB_TOP_FILES); do \
	  test -f $(ete_engine_RESULTS)/$$file || { echo "no routed top $(ete_engine_RESULTS)/$$file: build ete_engine-finish first"; exit 1; }; \
	  cmp -s $(ete_engine_RESULTS)/$$file $(@D)/$$file || cp $(ete_engine_RESULTS)/$$file $(@D)/$$file; \
	done

$(REVB_TOP_RESULTS)/6_final.gds: $(REVB_TOP_RESULTS)/6_final.odb $(REVB_RESULTS)/6_final.gds
	@mkdir -p $(REVB_TOP_BUILD)/logs/asap7/ete_engine/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ete_engine/config.mk \
	  WORK_HOME=$(CURDIR)/$(REVB_TOP_BUILD) ETE_ROOT=$(CURDIR) ETE_BUILD=$(CURDIR)/$(FLOW_BUILD) \
	  ADDITIONAL_GDS=$(CURDIR)/$(REVB_RESULTS)/6_final.gds $(FLOW_TOOL_VARIABLES) do-gds

$(REVB_TOP_BUILD)/final.def: $(REVB_TOP_RESULTS)/6_final.odb
	ETE_DB=$< ETE_DEF=$@ $(PNR_RUN) scripts/write_def.tcl > $(REVB_TOP_BUILD)/final_def.log 2>&1 \
	  || (tail -20 $(REVB_TOP_BUILD)/final_def.log; false)

.PHONY: revb-top
revb-top: $(REVB_TOP_RESULTS)/6_final.gds $(REVB_TOP_BUILD)/final.def

# CONTINUOUS INTEGRATION
# CI runs the ECO on the slice that it routed, with the router check and the proof.
CI_FLOW_STEPS += revb-eco revb-drc ete_slice_revb-equiv
