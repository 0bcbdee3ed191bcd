# EQUIVALENCE OF THE LAST NETLIST
# The Makefile includes this file after its level rules. Each level's last netlist, written from
# the latest stage database of its flow, is proved equal to the RTL. Only exit status 0 of the
# checker passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_JOB := tools/equiv/job.yaml
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_FLOW_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final

# Scan is stitched after synthesis, so the scan outputs are taken off both sides and scan_en
# is held at 0 by the job.
EQUIV_REMOVED_PORTS := scan_out

ete_slice_EQUIV_CLOCKS := clk
ete_slice_EQUIV_CONTROL_RULE := on

# With two clocks the checker's guard against glitches and crossings has to be off. Crossings
# are left to the sign-off command's own check.
ete_engine_EQUIV_CLOCKS := clk fclk
ete_engine_EQUIV_CONTROL_RULE := off

.PHONY: $(foreach level,$(LEVELS),$(level)-equiv)

# LATEST STAGE DATABASE
# Chosen as the proof starts. A stage counts only while it is not older than the one before it,
# so a database left from an earlier layout is passed over. With none, the proof fails.
equiv_database = $(shell last=""; \
  for stage in $(EQUIV_FLOW_STAGES); do \
    file=$($(1)_RESULTS)/$$stage.odb; \
    if [ -f $$file ] && { [ -z "$$last" ] || [ ! $$file -ot $$last ]; }; then last=$$file; else break; fi; \
  done; echo $$last)

comma := ,
space := $(subst ,, )
equiv_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

define equiv_rules
$(1)_EQUIV_PROOF := $(EQUIV_BUILD)/$(1)/proof
$(1)_EQUIV_LIBS = $$(filter-out $(SLICE_ABSTRACT)/%,$$($(1)_LIBS))

# synthesis with stages
# The flow's own synthesis script and inputs give the same netlist, and its stages guide the
# proof. The inputs are followed by content, never by rule, so that this step never starts the
# layout of a level (the top's synthesis reads the slice's timing view).
$(EQUIV_BUILD)/$(1)/synth/inputs.sum: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$($(1)_RTL) constraints/$(1).sdc $(SYNTH_SCRIPT) $$($(1)_LIBS) && echo '$(DONT_USE)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(EQUIV_BUILD)/$(1)/synth/$(1).v: $(EQUIV_BUILD)/$(1)/synth/inputs.sum
	@rm -rf $$(SYNTH_STAGES) $$@
	@mkdir -p $$(@D)
	$$(synthesize)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_NETLIST = $(CURDIR)/$(EQUIV_BUILD)/$(1)/synth/$(1).v
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_STAGES = $(CURDIR)/$(EQUIV_BUILD)/$(1)/proof/inputs/stages
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_TOP = $(1)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_RTL = $$($(1)_RTL)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_LIBS = $$($(1)_LIBS)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_LEFS = $(CELL_LEFS)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_SDC = constraints/$(1).sdc
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_BLACKBOXES = $$($(1)_BLACKBOXES)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_DONT_USE = $(DONT_USE)
$(EQUIV_BUILD)/$(1)/synth/$(1).v: export SYNTH_THREADS = $(EQUIV_THREADS)

# reference
# One flat module of word-level cells from the RTL, with the macros and the slice as boxes.
$(EQUIV_BUILD)/$(1)/proof/inputs/reference.v: $$($(1)_RTL) $$($(1)_EQUIV_LIBS) tools/equiv.mk
	@mkdir -p $$(@D)
	$(SYNTH_PROGRAM) ref --top $(1) $$(addprefix --lib ,$$($(1)_EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --ignore-assertions --threads $(EQUIV_THREADS) --findings $$@.findings -o $$@ $$($(1)_RTL) \
	  > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 || (tail -20 $(EQUIV_BUILD)/$(1)/reference.log; false)

# last netlist and proof
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real proof folder with every input in inputs/.
$(1)-equiv: $(EQUIV_BUILD)/$(1)/proof/inputs/reference.v $(EQUIV_BUILD)/$(1)/synth/$(1).v
	@database=$$(call equiv_database,$(1)); \
	  test -n "$$$$database" || { echo "$(1): no placed database in $$($(1)_RESULTS)"; exit 1; }; \
	  echo "$(1): $$$$(basename $$$$database) against the RTL"; \
	  ETE_DB=$$$$database ETE_NETLIST=$(EQUIV_BUILD)/$(1)/$(1).v \
	  ETE_EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)/proof/inputs/netlist.v ETE_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(PNR_RUN) scripts/write_netlist_equiv.tcl > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_BUILD)/$(1)/netlist.log; false)
	@cmp -s $(EQUIV_BUILD)/$(1)/synth/$(1).v $(FLOW_BUILD)/$(1)/synth/$(1).v \
	  || echo "$(1): the flow's synthesized netlist is not this synthesis's, so the stages may guide the proof less"
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$$(call equiv_list,$$(abspath $$($(1)_EQUIV_LIBS)))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$$($(1)_EQUIV_CLOCKS))|" -e "s|@CONTROL_RULE@|$$($(1)_EQUIV_CONTROL_RULE)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $$($(1)_EQUIV_PROOF)/job.yaml
	@cd -P $$($(1)_EQUIV_PROOF) && rm -f report.json eqcheck.log && \
	  { $(EQUIV_PROGRAM) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    grep -h "Verdict:" eqcheck.out | sed "s/.*Verdict: /$(1): /"; \
	    test -f report.json && $(PYTHON) -c "import json; r = json.load(open('report.json'))['resources']; \
	      print('$(1): %.0f s, %.1f GB' % (r['wall_s'], r['peak_rss_mb'] / 1024))"; \
	    test $$$$status -eq 0 || { tail -5 eqcheck.out; echo "$(1): equivalence FAIL, exit $$$$status"; exit 1; }; }
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# EQUIVALENCE OF A REVISION
# A revision made by an ECO on a level's routed database is proved against its own RTL. That RTL
# is a patched copy that exists only once its rule has run, so its files are named in the recipes
# alone. The caller sets NAME_EQUIV_LEVEL (the level), NAME_EQUIV_RTL (its files),
# NAME_EQUIV_DB (the routed database) and NAME_EQUIV_DEPS (the rule that makes the copy).
define equiv_revision_rules
$(1)_EQUIV_PROOF := $(EQUIV_BUILD)/$(1)/proof
$(1)_EQUIV_LIBS = $$(filter-out $(SLICE_ABSTRACT)/%,$$($$($(1)_EQUIV_LEVEL)_LIBS))

.PHONY: $(1)-equiv

$(EQUIV_BUILD)/$(1)/synth/inputs.sum: FORCE $$($(1)_EQUIV_DEPS)
	@mkdir -p $$(@D)
	@{ md5sum $$($(1)_EQUIV_RTL) constraints/$$($(1)_EQUIV_LEVEL).sdc $(SYNTH_SCRIPT) $$($(1)_EQUIV_LIBS) \
	  && echo '$(DONT_USE)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: $(EQUIV_BUILD)/$(1)/synth/inputs.sum
	@rm -rf $$(SYNTH_STAGES) $$@
	@mkdir -p $$(@D)
	$$(synthesize)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_NETLIST = $(CURDIR)/$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_STAGES = $(CURDIR)/$(EQUIV_BUILD)/$(1)/proof/inputs/stages
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_TOP = $$($(1)_EQUIV_LEVEL)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_RTL = $$($(1)_EQUIV_RTL)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_LIBS = $$($$($(1)_EQUIV_LEVEL)_LIBS)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_LEFS = $(CELL_LEFS)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_SDC = constraints/$$($(1)_EQUIV_LEVEL).sdc
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_BLACKBOXES = $$($$($(1)_EQUIV_LEVEL)_BLACKBOXES)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_DONT_USE = $(DONT_USE)
$(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v: export SYNTH_THREADS = $(EQUIV_THREADS)

$(EQUIV_BUILD)/$(1)/proof/inputs/reference.v: $(EQUIV_BUILD)/$(1)/synth/inputs.sum tools/equiv.mk
	@mkdir -p $$(@D)
	$(SYNTH_PROGRAM) ref --top $$($(1)_EQUIV_LEVEL) $$(addprefix --lib ,$$($(1)_EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$$($$($(1)_EQUIV_LEVEL)_BLACKBOXES)) $$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --ignore-assertions --threads $(EQUIV_THREADS) --findings $$@.findings -o $$@ $$($(1)_EQUIV_RTL) \
	  > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 || (tail -20 $(EQUIV_BUILD)/$(1)/reference.log; false)

$(1)-equiv: $(EQUIV_BUILD)/$(1)/proof/inputs/reference.v $(EQUIV_BUILD)/$(1)/synth/$$($(1)_EQUIV_LEVEL).v
	@test -f $$($(1)_EQUIV_DB) || { echo "$(1): no database $$($(1)_EQUIV_DB)"; exit 1; }
	@echo "$(1): $$($(1)_EQUIV_DB) against its RTL"
	@ETE_DB=$$($(1)_EQUIV_DB) ETE_NETLIST=$(EQUIV_BUILD)/$(1)/$$($(1)_EQUIV_LEVEL).v \
	  ETE_EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)/proof/inputs/netlist.v ETE_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(PNR_RUN) scripts/write_netlist_equiv.tcl > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_BUILD)/$(1)/netlist.log; false)
	@sed -e "s|@TOP@|$$($(1)_EQUIV_LEVEL)|" -e "s|@LIBERTY@|$$(call equiv_list,$$(abspath $$($(1)_EQUIV_LIBS)))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$$($$($(1)_EQUIV_LEVEL)_EQUIV_CLOCKS))|" \
	  -e "s|@CONTROL_RULE@|$$($$($(1)_EQUIV_LEVEL)_EQUIV_CONTROL_RULE)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $$($(1)_EQUIV_PROOF)/job.yaml
	@cd -P $$($(1)_EQUIV_PROOF) && rm -f report.json eqcheck.log && \
	  { $(EQUIV_PROGRAM) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    grep -h "Verdict:" eqcheck.out | sed "s/.*Verdict: /$(1): /"; \
	    test -f report.json && $(PYTHON) -c "import json; r = json.load(open('report.json'))['resources']; \
	      print('$(1): %.0f s, %.1f GB' % (r['wall_s'], r['peak_rss_mb'] / 1024))"; \
	    test $$$$status -eq 0 || { tail -5 eqcheck.out; echo "$(1): equivalence FAIL, exit $$$$status"; exit 1; }; }
endef
