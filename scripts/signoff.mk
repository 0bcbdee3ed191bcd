# SIGN-OFF OF BOTH LEVELS
# The sign-off command judges each level alone. The project's own scripts then hold the layouts
# to the targets that the command does not measure, and time the engine flat across the slices.

.PHONY: signoff targets-check flat-timing ir-check worst-paths

TARGETS_BUILD := $(BUILD)/targets
FLAT_BUILD := $(BUILD)/flat_timing
TARGETS_CORNERS := SS FF
TARGETS_MODES := func shift

# Each level is read at this stage. While the flow is under way a level can be read at another
# stage or from another database, as in make targets-check TARGETS_STAGE_ete_engine=3_place or
# TARGETS_DB_ete_slice=PATH/4_cts.odb.
TARGETS_STAGE ?= 6_final
targets_db = $(or $(TARGETS_DB_$(1)),$($(1)_RESULTS)/$(or $(TARGETS_STAGE_$(1)),$(TARGETS_STAGE)).odb)
targets_stage = $(basename $(notdir $(call targets_db,$(1))))
has_tree = $(filter-out 1 2 3,$(firstword $(subst _, ,$(call targets_stage,$(1)))))

# Extracted parasitics of the routed stage, where the flow wrote them. Without them the
# parasitics are estimated from the global routes from that stage on, else from placement.
extracted_spef = $(if $(filter 6_final,$(call targets_stage,$(1))),$(wildcard $(dir $(call targets_db,$(1)))6_final.spef))
estimate_from = $(if $(filter 5 6,$(firstword $(subst _, ,$(call targets_stage,$(1))))),global_routing,placement)

# The slow corner's libraries are the levels' own. The fast corner takes the same names at FF,
# and the slice's fast view.
corner_libs = $(if $(filter FF,$(2)),$(subst _WC.lib,_BC.lib,$(subst _SS_,_FF_,$($(1)_LIBS))),$($(1)_LIBS))

# INPUTS
# Figures are measured again when a database, its parasitics, a constraint file or a script
# changes, or another stage is named. A check never builds a layout: a missing database fails it.
TARGETS_INPUTS = $(foreach level,$(LEVELS),$(call targets_db,$(level)) $(call extracted_spef,$(level)) \
  constraints/$(level).sdc constraints/$(level)_shift.sdc) scripts/check_targets.tcl scripts/flat_timing.tcl \
  scripts/signoff.mk

$(TARGETS_BUILD)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(TARGETS_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# LAYOUT AND CLOCK FIGURES OF EACH LEVEL
define targets_level
$(TARGETS_BUILD)/$(1)_layout.txt: $(TARGETS_BUILD)/inputs.sum
	@mkdir -p $$(@D); rm -f $$@
	ETE_THREADS=$(FLOW_THREADS) ETE_PART=layout ETE_DB=$(call targets_db,$(1)) ETE_OUT=$$@ $(PNR_RUN) scripts/check_targets.tcl > $$(@:.txt=.log) 2>&1 \
	  || (tail -20 $$(@:.txt=.log); false)

$(TARGETS_BUILD)/$(1)_%.txt: $(TARGETS_BUILD)/inputs.sum
	@mkdir -p $$(@D); rm -f $$@
	@corner=$$(word 1,$$(subst _, ,$$*)); mode=$$(word 2,$$(subst _, ,$$*)); \
	case $$$$corner in SS) libs="$(call corner_libs,$(1),SS)";; FF) libs="$(call corner_libs,$(1),FF)";; esac; \
	ETE_THREADS=$(FLOW_THREADS) ETE_PART=clock ETE_DB=$(call targets_db,$(1)) ETE_OUT=$$@ ETE_CORNER=$$$$corner ETE_MODE=$$$$mode ETE_LIBS="$$$$libs" \
	  ETE_SDC=constraints/$(1)$$$$([ $$$$mode = shift ] && echo _shift).sdc \
	  ETE_SPEF="$(call extracted_spef,$(1))" ETE_ESTIMATE=$(call estimate_from,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/check_targets.tcl > $$(@:.txt=.log) 2>&1 || (tail -20 $$(@:.txt=.log); false)

$(1)_CLOCK_FIGURES = $$(if $$(call has_tree,$(1)),\
  $$(foreach corner,$(TARGETS_CORNERS),$$(foreach mode,$(TARGETS_MODES),$(TARGETS_BUILD)/$(1)_$$(corner)_$$(mode).txt)))
endef

$(foreach level,$(LEVELS),$(eval $(call targets_level,$(level))))

# FLAT TIMING
# Each level's netlist is written from its database, with estimated parasitics until the routed
# stage has extracted ones. Each corner and mode is timed in its own session.
define flat_prepare
$(FLAT_BUILD)/$(1).v: $(TARGETS_BUILD)/inputs.sum
	@mkdir -p $$(@D); rm -f $$@ $(FLAT_BUILD)/$(1)_estimated.spef
	ETE_THREADS=$(FLOW_THREADS) ETE_PART=prepare ETE_DB=$(call targets_db,$(1)) ETE_NETLIST=$$@ ETE_LIBS="$$($(1)_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ETE_SPEF_OUT=$$(if $$(call extracted_spef,$(1)),,$(FLAT_BUILD)/$(1)_estimated.spef) ETE_ESTIMATE=$(call estimate_from,$(1)) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/prepare_$(1).log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/prepare_$(1).log; false)

$(1)_FLAT_SPEF = $$(or $$(call extracted_spef,$(1)),$(FLAT_BUILD)/$(1)_estimated.spef)
$(1)_FLAT_PARASITICS = $(1) $$(if $$(call extracted_spef,$(1)),extracted,estimated from $$(subst _, ,$$(call estimate_from,$(1))))
endef

$(foreach level,$(LEVELS),$(eval $(call flat_prepare,$(level))))

FLAT_CLOCKS = $(if $(and $(call has_tree,ete_slice),$(call has_tree,ete_engine)),propagated,ideal)
FLAT_LIBS_SS = $(CELL_LIBS) $(foreach macro,$(ete_slice_MACROS) $(ete_engine_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_LIBS_FF = $(subst _SS_,_FF_,$(FLAT_LIBS_SS))
FLAT_FIGURES = $(foreach corner,$(TARGETS_CORNERS),$(foreach mode,$(TARGETS_MODES),$(FLAT_BUILD)/$(corner)_$(mode).figures))

# A session that finds negative slack still writes its figures; its verdict is kept beside them.
$(FLAT_BUILD)/%.figures: $(FLAT_BUILD)/ete_slice.v $(FLAT_BUILD)/ete_engine.v
	@rm -f $@ $(FLAT_BUILD)/$*.status
	@corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	case $$corner in SS) libs="$(FLAT_LIBS_SS)";; FF) libs="$(FLAT_LIBS_FF)";; esac; \
	ETE_THREADS=$(FLOW_THREADS) ETE_PART=time ETE_LIBS="$$libs" ETE_CORNER=$$corner ETE_MODE=$$mode ETE_OUT=$(FLAT_BUILD)/$* \
	  ETE_SDC=constraints/ete_engine$$([ $$mode = shift ] && echo _shift).sdc \
	  ETE_TOP_NETLIST=$(FLAT_BUILD)/ete_engine.v ETE_SLICE_NETLIST=$(FLAT_BUILD)/ete_slice.v \
	  ETE_TOP_SPEF=$(ete_engine_FLAT_SPEF) ETE_SLICE_SPEF=$(ete_slice_FLAT_SPEF) ETE_CLOCKS=$(FLAT_CLOCKS) \
	  ETE_DATABASES="top $(call targets_db,ete_engine), slice $(call targets_db,ete_slice)" \
	  ETE_PARASITICS="$(ete_engine_FLAT_PARASITICS), $(ete_slice_FLAT_PARASITICS)" \
	  ETE_PENDING=signoff/pending $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	  echo $$? > $(FLAT_BUILD)/$*.status
	@test -f $@ || (tail -20 $(FLAT_BUILD)/$*.log; rm -f $(FLAT_BUILD)/$*.status; false)

flat-timing: $(FLAT_FIGURES)
	@cd $(FLAT_BUILD) && grep -h -E "^(PASS|FAIL|PENDING|INFO|NOTE) " $(notdir $(FLAT_FIGURES:.figures=.log)) \
	  | tee summary.txt
	@cd $(FLAT_BUILD) && grep -H "^level_skew" $(notdir $(FLAT_FIGURES)) | sed 's/\.figures:/ /' \
	  | tee -a summary.txt; true
	@for status in $(FLAT_FIGURES:.figures=.status); do \
	  [ "$$(cat $$status 2>/dev/null)" = 0 ] || { echo "flat timing FAIL: $$status"; exit 1; }; \
	done; echo "flat timing PASS"

# TARGETS
targets-check: $(foreach level,$(LEVELS),$(TARGETS_BUILD)/$(level)_layout.txt $($(level)_CLOCK_FIGURES)) \
    $(FLAT_FIGURES)
	$(PYTHON) scripts/check_targets.py --slice-layout $(TARGETS_BUILD)/ete_slice_layout.txt \
	  --engine-layout $(TARGETS_BUILD)/ete_engine_layout.txt \
	  --clock $(ete_slice_CLOCK_FIGURES) $(ete_engine_CLOCK_FIGURES) --flat $(FLAT_FIGURES) \
	  --corners $(TARGETS_CORNERS) --modes $(TARGETS_MODES) --pending signoff/pending \
	  > $(TARGETS_BUILD)/report.txt; status=$$?; cat $(TARGETS_BUILD)/report.txt; exit $$status

# OWN STATIC DROP OF THE TOP
# The sign-off command's ir check feeds each slice's power in at the midpoint of each of its
# supply pins (pending row ete_engine:ir). This check takes the same powers, from the top's
# sign-off run, and the same bumps, and lets the router's drop analysis spread each slice's power
# over the crossings of its pins with the top's grid. It needs the top's sign-off run first. The
# supply is the nominal voltage of the configuration's power corner.
IR_BUILD := $(BUILD)/ir_check
IR_SIGNOFF ?= $(BUILD)/signoff/ete_engine
ir-check:
	@mkdir -p $(IR_BUILD); rm -f $(IR_BUILD)/report.txt
	$(PYTHON) scripts/ir_inputs.py --toml signoff/ete_engine.toml --instances $(IR_SIGNOFF)/power/instances.tsv \
	  --liberty '$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib' --out $(IR_BUILD)
	@ETE_DB=$(ete_engine_RESULTS)/6_final.odb ETE_RC=$(PLATFORM_DIR)/setRC.tcl ETE_POWERS=$(IR_BUILD)/powers.txt \
	  ETE_SOURCES_VDD=$(IR_BUILD)/VDD.sources ETE_SOURCES_VSS=$(IR_BUILD)/VSS.sources \
	  ETE_LIMIT=$$(cat $(IR_BUILD)/limit.txt) ETE_VOLTS=$$(cat $(IR_BUILD)/volts.txt) ETE_OUT=$(IR_BUILD)/report.txt \
	  $(PNR_RUN) tools/ir_check.tcl > $(IR_BUILD)/ir_check.log 2>&1; status=$$?; \
	  if [ -f $(IR_BUILD)/report.txt ]; then cat $(IR_BUILD)/report.txt; else tail -5 $(IR_BUILD)/ir_check.log; fi; \
	  exit $$status

# WORST PATHS
# The worst endpoints of each path group, setup and hold at SS and FF in both modes, timed on the
# sign-off run's own parasitics, each with the slice pins it crosses. It needs the sign-off runs
# first.
WORST_BUILD := $(BUILD)/worst_paths
WORST_COUNT ?= 20
WORST_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),$(level):$(mode):$(corner))))

worst-paths:
	@mkdir -p $(WORST_BUILD); rm -f $(WORST_BUILD)/worst_paths.txt
	@for run in $(WORST_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  spef=$(BUILD)/signoff/$$level/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "FAIL worst paths: no $$spef (run the sign-off first)"; exit 1; }; \
	  case $$level:$$corner in \
	    ete_slice:SS) libs="$(call corner_libs,ete_slice,SS)";; ete_slice:FF) libs="$(call corner_libs,ete_slice,FF)";; \
	    ete_engine:SS) libs="$(call corner_libs,ete_engine,SS)";; ete_engine:FF) libs="$(call corner_libs,ete_engine,FF)";; \
	  esac; \
	  ETE_LIBS="$$libs" ETE_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb ETE_SPEF=$$spef \
	    ETE_SDC=constraints/$$level$$([ $$mode = shift ] && echo _shift).sdc ETE_CORNER=$$corner ETE_COUNT=$(WORST_COUNT) \
	    ETE_OUT=$(WORST_BUILD)/$${level}_$${mode}_$$corner $(PNR_RUN) scripts/worst_paths.tcl \
	    > $(WORST_BUILD)/$${level}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(WORST_BUILD)/$${level}_$${mode}_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/worst_paths.py --count $(WORST_COUNT) --out $(WORST_BUILD)/worst_paths.txt \
	  --json $(foreach run,$(WORST_RUNS),$(foreach check,setup hold,$(run):$(check):$(WORST_BUILD)/$(subst :,_,$(run))_$(check).json))

# WHOLE SIGN-OFF
# Both revisions are built from the sources: revision A's levels by the flow, revision B's slice by
# its ECO on revision A's routed slice, and revision B's top around that slice. The sign-off command
# then runs on every level in the groups of SIGNOFF_STAGES, the runs of a group side by side and the
# groups one after another. A slice runs ahead of its top, since the top's run reads the slice's
# verdict. A run starts many checks at once in its first minutes, so on this machine (47 GB) the
# runs go one at a time: a top beside a slice was killed for memory (run record "Sign-off of record
# (REC1)"). A larger machine can run the slices together (SIGNOFF_STAGES with
# ete_slice+ete_slice_revb).
#
# The project's own checks then run on the same routed layouts: drop, flat timing, targets, the
# scan flush and the reset check at gate level on the final netlists, the router reports, the
# equivalence proofs, routed timing and the floorplan check, and for revision B the ECO's counts,
# router check, proof, scan flush, flat timing and targets. Every step runs, and the run fails at
# the end if any of them failed. SIGNOFF_FLAGS passes more options to every run, as in make signoff
# SIGNOFF_FLAGS=--record, which writes the runs' figures to runs/signoff.csv. SIGNOFF_REVISIONS=a
# or b signs off one revision.
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= a b
SIGNOFF_STAGES_a := ete_slice ete_engine
SIGNOFF_STAGES_b := ete_slice_revb ete_engine_revb
SIGNOFF_STAGES_ab := ete_slice ete_slice_revb ete_engine ete_engine_revb
SIGNOFF_STAGES ?= $(SIGNOFF_STAGES_$(subst $(space),,$(SIGNOFF_REVISIONS)))
SIGNOFF_CHECKS_a := ir-check flat-timing targets-check \
  scan-flush@GATES_STAGE=6_final reset-xcheck@GATES_STAGE=6_final \
  ete_slice-drc ete_engine-drc ete_slice-equiv ete_engine-equiv \
  ete_slice-route-timing ete_engine-route-timing ete_slice-check ete_engine-check worst-paths
SIGNOFF_CHECKS_b := revb-counts revb-drc ete_slice_revb-equiv revb-scan-flush@GATES_STAGE=6_final \
  revb-flat-timing revb-targets-check
SIGNOFF_CHECKS ?= $(foreach revision,$(SIGNOFF_REVISIONS),$(SIGNOFF_CHECKS_$(revision)))
SIGNOFF_LAYOUTS_a := ete_slice-finish ete_engine-finish
SIGNOFF_LAYOUTS_b := ete_slice-finish ete_engine-finish revb-finish revb-top revb-designs

signoff: $(foreach revision,$(SIGNOFF_REVISIONS),$(SIGNOFF_LAYOUTS_$(revision)))
	@test -n "$(SIGNOFF_STAGES)" || { echo "SIGN-OFF FAIL: no stages for revisions $(SIGNOFF_REVISIONS)"; exit 1; }
	@mkdir -p $(BUILD)/signoff; failed=""; \
	for stage in $(SIGNOFF_STAGES); do \
	  configs=$$(echo $$stage | tr + ' '); \
	  for config in $$configs; do \
	    echo "== signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) (started $$(date -u +%H:%M))"; \
	    ( signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	        > $(BUILD)/signoff/$$config.log 2>&1; echo $$? > $(BUILD)/signoff/$$config.status ) & \
	  done; \
	  wait; \
	  for config in $$configs; do \
	    tail -n 40 $(BUILD)/signoff/$$config.log; \
	    test "$$(cat $(BUILD)/signoff/$$config.status)" = 0 || failed="$$failed $$config"; \
	  done; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$(echo $$check | tr @ ' ') TARGETS_STAGE=6_final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASS"
