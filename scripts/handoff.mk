# HAND-OFF SET
# The views for chip integration are written for one revision at a time (make handoff, or make
# handoff REVISION=b) from the final databases of that revision as they stand. The databases are
# followed by their size and time, never by rule, so that no layout stage is ever started from
# here, and a missing one fails.

.PHONY: handoff handoff-check

REVISION ?= a
HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF := $(HANDOFF_BUILD)/$(REVISION)
HANDOFF_WORK := $(HANDOFF_BUILD)/work/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# FINAL DATABASES OF EACH REVISION
# Revision B is the routed layout of the functional ECO, whose results stand beside those of
# revision A. Either can be pointed elsewhere, as in HANDOFF_RESULTS_b_ete_slice=PATH.
HANDOFF_RESULTS_a_ete_slice ?= $(ete_slice_RESULTS)
HANDOFF_RESULTS_a_ete_engine ?= $(ete_engine_RESULTS)
HANDOFF_RESULTS_b_ete_slice ?= $(FLOW_BUILD)/ete_slice_revb/results/asap7/ete_slice/base
HANDOFF_RESULTS_b_ete_engine ?= $(FLOW_BUILD)/ete_engine_revb/results/asap7/ete_engine/base
HANDOFF_SOURCES := 6_final.odb 6_final.spef 6_final.gds 6_final.def
handoff_results = $(HANDOFF_RESULTS_$(REVISION)_$(1))

# Each corner takes the kit's cells at that corner. The memories have a typical view only, and
# the engine's slices take the slice's own view of the same corner from this set.
handoff_block_views = $(foreach block,$($(1)_BLACKBOXES),$(HANDOFF)/$(block)/$(block)_$(2).lib)
handoff_libs = $(subst _SS_,_$(2)_,$(CELL_LIBS)) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(call handoff_block_views,$(1),$(2))

# SOURCES
$(HANDOFF_WORK)/%.sources: FORCE
	@mkdir -p $(@D)
	@results="$(call handoff_results,$*)"; \
	if [ -z "$$results" ]; then echo "FAIL handoff: no final databases are named for revision $(REVISION)"; exit 1; fi; \
	missing=""; \
	for file in $(HANDOFF_SOURCES); do test -s $$results/$$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL handoff: revision $(REVISION) of $* has no$$missing in $$results. Its layout is built by its own"; \
	  echo "stage, never by make handoff, and HANDOFF_RESULTS_$(REVISION)_$* can name another folder."; \
	  exit 1; \
	fi
	@stat -L -c '%n %s %Y' $(addprefix $(call handoff_results,$*)/,$(HANDOFF_SOURCES)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define handoff_level
$(1)_HANDOFF_FILES := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# timing views and abstract
# One session for each corner, from the functional constraints without set_driving_cell. The
# abstract comes from the slow corner's session.
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1).sources flow/write_views.tcl constraints/$(1).sdc \
    $(call handoff_block_views,$(1),%)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "hand-off $(1) view $$*"
	@ETE_LIBS="$$(call handoff_libs,$(1),$$*)" ETE_DB=$$(call handoff_results,$(1))/6_final.odb \
	  ETE_SPEF=$$(call handoff_results,$(1))/6_final.spef ETE_SDC=constraints/$(1).sdc ETE_CORNER=$$* \
	  ETE_LIB=$$@ ETE_VIEW_SDC=$(HANDOFF_WORK)/$(1)_$$*_view.sdc $$(if $$(filter SS,$$*),ETE_LEF=$$(@D)/$(1).lef) \
	  $$(if $($(1)_BLACKBOXES),ETE_BLOCKS="$($(1)_BLACKBOXES)" ETE_BLOCK_REPORT=$(HANDOFF_WORK)/$(1)_$$*_blocks.txt) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/write_views.tcl > $(HANDOFF_WORK)/$(1)_$$*_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$$*_views.log; rm -f $$@; false; }

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib
	@test -s $$@ || { echo "FAIL handoff: the session of $$< wrote no $$@"; exit 1; }

# routed netlist
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).sources scripts/write_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "hand-off $(1) netlist"
	@ETE_DB=$$(call handoff_results,$(1))/6_final.odb ETE_NETLIST=$$@ \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; rm -f $$@; false; }

# constraints of each mode
# Written as read on the routed layout at the slow corner, where each port budget counts from the
# register nearest the mean clock arrival, so that the file stands without the procedure that picks it.
$(HANDOFF)/$(1)/$(1)_func.sdc: constraints/$(1).sdc
$(HANDOFF)/$(1)/$(1)_shift.sdc: constraints/$(1)_shift.sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).sources flow/write_mode_sdc.tcl $(call handoff_block_views,$(1),SS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "hand-off $(1) constraints $$*"
	@ETE_LIBS="$$(call handoff_libs,$(1),SS)" ETE_DB=$$(call handoff_results,$(1))/6_final.odb \
	  ETE_SPEF=$$(call handoff_results,$(1))/6_final.spef ETE_SDC=$$(filter constraints/%,$$^) ETE_OUT=$$@ \
	  $(PNR_RUN) flow/write_mode_sdc.tcl > $(HANDOFF_WORK)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; rm -f $$@; false; }

# layout and parasitics
# The kit's extraction has one set of rules and no process corners, so the flow's extraction of
# the final database is given at every corner, as the sign-off command times it.
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).sources
	@mkdir -p $$(@D)
	cp $$(call handoff_results,$(1))/6_final.gds $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).sources
	@mkdir -p $$(@D)
	cp $$(call handoff_results,$(1))/6_final.spef $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(LEVELS),$($(level)_HANDOFF_FILES))

# CHECKS AND MANIFEST
# Each view and each mode's constraints are read back in a session of their own, and a warning of
# the timer fails the read. The set is then checked as a whole.
define handoff_read
	@$(1) $(PNR_RUN) scripts/read_handoff.tcl > $@.log 2>&1; status=$$?; \
	warnings=$$(grep -c -E "^\[(WARNING|ERROR) STA" $@.log); \
	if [ $$status -eq 0 ] && [ $$warnings -eq 0 ] && grep -q "^PASS " $@.log; then grep "^PASS " $@.log | tee $@; \
	else grep -E "^(FAIL |\[WARNING STA|\[ERROR)" $@.log | head -5; echo "FAIL $<: read with $$warnings warnings ($@.log)"; \
	  rm -f $@; exit 1; fi
endef

define handoff_checks
$(HANDOFF_WORK)/$(1)_%.lib.read: $(HANDOFF)/$(1)/$(1)_%.lib scripts/read_handoff.tcl
	$$(call handoff_read,ETE_VIEW=$$<)

$(HANDOFF_WORK)/$(1)_%.sdc.read: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(call handoff_block_views,$(1),SS) \
    scripts/read_handoff.tcl
	$$(call handoff_read,ETE_LIBS="$$(call handoff_libs,$(1),SS)" ETE_NETLIST=$(HANDOFF)/$(1)/$(1).v ETE_LEVEL=$(1) ETE_SDC=$$<)

$(1)_HANDOFF_READS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner).lib.read) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)_$(mode).sdc.read)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_checks,$(level))))

# The flow's final report extracts with the platform's rules, the file that ETE_RCX_RULES names.
HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

handoff-check: $(HANDOFF_FILES) $(foreach level,$(LEVELS),$($(level)_HANDOFF_READS))
	$(PYTHON) scripts/check_handoff.py --set $(HANDOFF) --levels $(LEVELS) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) $(foreach level,$(LEVELS),--def $(level)=$(call handoff_results,$(level))/6_final.def) \
	  --blocks $(foreach level,$(LEVELS),$(if $($(level)_BLACKBOXES),\
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)_$(corner)_blocks.txt)))

handoff: handoff-check
	$(PYTHON) scripts/handoff_manifest.py --set $(HANDOFF) --revision $(REVISION) --levels $(LEVELS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --rules $(HANDOFF_RCX_RULES) \
	  $(foreach level,$(LEVELS),--results $(level)=$(call handoff_results,$(level))) \
	  --commit "$$(git describe --always --dirty 2>/dev/null || echo unknown)"
