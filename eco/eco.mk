# REVISION B
# Revision B is revision A with the patches of eco/ applied to a copy of rtl/, model/ and tb/ under
# build/revb, so that revision A's sources and its database stay as they are.
REVB := $(BUILD)/revb
REVB_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
REVB_TB_NEW := eco/tb/ete_margin_tests_pkg.sv
REVB_STAMP := $(REVB)/applied

.PHONY: revb-apply revb-sim revb-sim-build revb-designs revb-synth revb-cells revb-synth-path revb-margin-path revb-compare-site \
  $(addprefix revb-sim-,$(TB_RUNS) margin)

$(REVB_STAMP): $(REVB_PATCHES) $(REVB_TB_NEW) $(TB_FILES) eco/eco.mk
	@rm -rf $(REVB)/rtl $(REVB)/model $(REVB)/tb
	@mkdir -p $(REVB)
	@cp -r rtl model tb $(REVB)/
	@cp $(REVB_TB_NEW) $(REVB)/tb/
	@for patch in $(REVB_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(REVB) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@touch $@

revb-apply: $(REVB_STAMP)

# TESTBENCH
# The runs of revision A, each with +revision=b. The sign-off bench takes twelve runs at most, so
# the directed run ends with the margin cases, which make revb-sim-margin also runs alone. The
# runs read their data files from the project's root, so they start there.
REVB_RUNS := $(TB_RUNS)
REVB_ARGS_margin := +test=margin +seed=10
revb_args = $(or $(REVB_ARGS_$(1)),$(TB_ARGS_$(1))) +revision=b

REVB_TB_FILES := $(patsubst tb/ete_tests_pkg.sv,tb/ete_tests_pkg.sv tb/$(notdir $(REVB_TB_NEW)),$(TB_FILES))
REVB_TB_PATHS := $(addprefix $(REVB)/,$(REVB_TB_FILES))
REVB_BINARY := $(REVB)/verilator/V$(TB_TOP)

$(REVB_BINARY): $(REVB_STAMP)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
	  -Mdir $(@D) -o V$(TB_TOP) $(REVB_TB_PATHS) > $(REVB)/verilator.log 2>&1 \
	  || (grep -m 20 "%Error" $(REVB)/verilator.log; false)

revb-sim-build: $(REVB_BINARY)

$(addprefix revb-sim-,$(REVB_RUNS) margin): revb-sim-%: $(REVB_BINARY)
	@$(REVB_BINARY) $(call revb_args,$*) +period_ns=$(TB_CLK_PERIOD_NS) > $(REVB)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(call tb_last_line,$(REVB)/$*.log))" = "BENCH PASS" ]; then \
	    echo "revision B $*: BENCH PASS"; \
	  else \
	    echo "revision B $*: FAIL (exit $$status), see $(REVB)/$*.log"; tail -n 5 $(REVB)/$*.log; false; \
	  fi

revb-sim: $(REVB_BINARY)
	@failed=0; \
	  for run in $(REVB_RUNS); do $(MAKE) --no-print-directory revb-sim-$$run || failed=1; done; \
	  exit $$failed

# FOUR-STATE SIMULATOR
REVB_FOUR_STATE := revb-sim-$(SIM_FOUR_STATE)
REVB_FOUR_STATE_LOG = $(REVB)/$(SIM_FOUR_STATE)_$(1).log

.PHONY: $(REVB_FOUR_STATE) $(addprefix $(REVB_FOUR_STATE)-,$(REVB_RUNS))

$(REVB)/files.f: $(REVB_STAMP)
	@printf '%s\n' $(REVB_TB_PATHS) > $@

$(addprefix $(REVB_FOUR_STATE)-,$(REVB_RUNS)): $(REVB_FOUR_STATE)-%: $(REVB)/files.f
	@$(call $(call tb_simulate,$*),$(REVB)/files.f,$(TB_TOP),$(or $(patsubst +seed=%,%,$(filter +seed=%,$(call revb_args,$*))),1),$(call revb_args,$*) +period_ns=$(TB_CLK_PERIOD_NS),$(call REVB_FOUR_STATE_LOG,$*)); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(call tb_last_line,$(call REVB_FOUR_STATE_LOG,$*)))" = "BENCH PASS" ]; then \
	    echo "revision B $*: BENCH PASS"; \
	  else \
	    echo "revision B $*: FAIL (exit $$status), see $(call REVB_FOUR_STATE_LOG,$*)"; tail -n 5 $(call REVB_FOUR_STATE_LOG,$*); false; \
	  fi

$(REVB_FOUR_STATE):
	@failed=0; \
	  for run in $(REVB_RUNS); do $(MAKE) --no-print-directory $(REVB_FOUR_STATE)-$$run || failed=1; done; \
	  exit $$failed

# DESIGN DESCRIPTIONS
# Revision B's sign-off configurations read these, written from designs/*.json.
REVB_DESIGNS := $(REVB)/designs/ete_slice.json $(REVB)/designs/ete_engine.json

$(REVB)/designs/%.json: designs/%.json eco/revb_design.py $(REVB_STAMP)
	@mkdir -p $(@D)
	$(PYTHON) eco/revb_design.py --design $< --copy $(REVB) --new-bench $(REVB)/tb/$(notdir $(REVB_TB_NEW)) \
	  --out $@

revb-designs: $(REVB_DESIGNS)

# SYNTHESIS OF THE PATCHED SLICE
# The flow's own synthesis rule, run on the copy's RTL into a flow folder of its own.
REVB_FLOW := $(REVB)/flow
REVB_COMMON_RTL = $(REVB)/rtl/common/ete_pkg.sv $(filter-out $(REVB)/rtl/common/ete_pkg.sv,$(sort $(wildcard $(REVB)/rtl/common/*.sv)))
REVB_SLICE_RTL = $(REVB)/rtl/slice/ete_slice_pkg.sv $(filter-out $(REVB)/rtl/slice/ete_slice_pkg.sv,$(sort $(wildcard $(REVB)/rtl/slice/*.sv)))

revb-synth: $(REVB_STAMP)
	@$(MAKE) --no-print-directory FLOW_BUILD=$(REVB_FLOW) COMMON_RTL="$(REVB_COMMON_RTL)" SLICE_RTL="$(REVB_SLICE_RTL)" \
	  $(REVB_FLOW)/ete_slice/synth/ete_slice.v

# Cells and flops that the patched slice adds over revision A's synthesis, from both cell reports.
revb-cells: revb-synth $(FLOW_BUILD)/ete_slice/synth/ete_slice.v
	@for level in A B; do \
	  report=$$([ $$level = A ] && echo $(FLOW_BUILD) || echo $(REVB_FLOW))/ete_slice/synth/cells.txt; \
	  test -f $$report || { echo "FAIL no $$report"; exit 1; }; \
	  awk -v level=$$level '$$3 ~ /_ASAP7_/ { cells += $$1; if ($$3 ~ /^(DFF|SDF)/) flops += $$1 } \
	    END { printf "revision %s: %d cells, %d flops\n", level, cells, flops }' $$report; \
	done

# ROUTED REVISION A
# The compare's paths and the kept region in a routed revision A slice (REVA_SLICE_RESULTS).
REVA_SLICE_RESULTS ?= $(ete_slice_RESULTS)

revb-margin-path:
	@mkdir -p $(REVB)
	@for corner in SS FF; do \
	  ETE_LIBS="$$([ $$corner = SS ] && echo '$(call corner_libs,ete_slice,SS)' || echo '$(call corner_libs,ete_slice,FF)')" \
	  ETE_DB=$(REVA_SLICE_RESULTS)/6_final.odb ETE_SPEF=$(REVA_SLICE_RESULTS)/6_final.spef \
	  ETE_SDC=constraints/ete_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) eco/margin_path.tcl > $(REVB)/margin_path_$$corner.log 2>&1 \
	    || { tail -5 $(REVB)/margin_path_$$corner.log; exit 1; }; \
	  echo "$$corner: $$(grep -m1 'slack (' $(REVB)/margin_path_$$corner.log)"; \
	done

revb-compare-site:
	@mkdir -p $(REVB)
	@ETE_DB=$(REVA_SLICE_RESULTS)/6_final.odb $(PNR_RUN) eco/compare_site.tcl > $(REVB)/compare_site.log 2>&1 \
	  || { tail -5 $(REVB)/compare_site.log; exit 1; }
	@grep -E "^REGION" $(REVB)/compare_site.log

# The compare's paths in both synthesized slices, with no wires.
revb-synth-path: revb-synth $(FLOW_BUILD)/ete_slice/synth/ete_slice.v
	@for level in A B; do \
	  netlist=$$([ $$level = A ] && echo $(FLOW_BUILD) || echo $(REVB_FLOW))/ete_slice/synth/ete_slice.v; \
	  ETE_LIBS="$(ete_slice_LIBS)" ETE_NETLIST=$$netlist ETE_SDC=constraints/ete_slice.sdc \
	    $(PNR_RUN) eco/synth_path.tcl > $(REVB)/synth_path_$$level.log 2>&1 \
	    || { tail -5 $(REVB)/synth_path_$$level.log; exit 1; }; \
	  echo "revision $$level"; grep "^SOURCE" $(REVB)/synth_path_$$level.log; \
	done
