include tools/gates.mk

# GATE-LEVEL CHECKS
# Both checks simulate the netlists written from the layout databases of one stage, the slice's
# and the top's, with the slice netlist in place of each slice macro.
GATES_BUILD := build/gates
GATES_STAGE ?= 3_place
GATES_OUT ?= $(GATES_BUILD)/$(GATES_STAGE)
GATES_PYTHON ?= python3

.PHONY: scan-flush scan-flush-ete_slice scan-flush-ete_engine scan-flush-cts reset-xcheck gates-netlists

# CELL MODELS
# Logic cells are written from the kit's Liberty functions. Liberty gives the clock gates only as
# a state table, so every size of them takes the clock gate model of model/cells.
GATES_CELL_MODELS := $(sort $(wildcard model/cells/*.v))
GATES_MEMORY_MODELS := $(sort $(wildcard model/sram/*.sv))
GATES_CLOCK_GATE := ICGx1_ASAP7_75t_R
GATES_LIBERTY = $(or $(CELL_LIBS),$(error CELL_LIBS is not set: include tb/gates.mk after it))

$(GATES_BUILD)/cells.v: tb/gates/liberty_cells.py $(GATES_CELL_MODELS)
	@mkdir -p $(@D)
	@$(GATES_PYTHON) tb/gates/liberty_cells.py --out $@ --clock-gate $(GATES_CLOCK_GATE) \
	  $(addprefix --skip ,$(basename $(notdir $(GATES_CELL_MODELS)))) $(GATES_LIBERTY)

# NETLISTS
# The databases are read as they stand and never rebuilt from here, so a check can't start a
# layout run. The netlists are written again on every run, which takes seconds.
GATES_SLICE_DB ?= $(FLOW_BUILD)/ete_slice/results/asap7/ete_slice/base/$(GATES_STAGE).odb
GATES_ENGINE_DB ?= $(FLOW_BUILD)/ete_engine/results/asap7/ete_engine/base/$(GATES_STAGE).odb
GATES_SLICE_NETLIST ?= $(GATES_OUT)/ete_slice.v
GATES_ENGINE_NETLIST ?= $(GATES_OUT)/ete_engine.v

write_netlist = \
  mkdir -p $(dir $(2)); \
  if [ ! -f $(1) ]; then echo "no database $(1): build that stage first"; exit 1; fi; \
  ETE_DB=$(1) ETE_NETLIST=$(2) $(PNR_RUN) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
    || { tail -20 $(2:.v=.log); rm -f $(2); exit 1; }

$(GATES_OUT)/ete_slice.v: FORCE scripts/write_netlist.tcl
	@$(call write_netlist,$(GATES_SLICE_DB),$@)

$(GATES_OUT)/ete_engine.v: FORCE scripts/write_netlist.tcl
	@$(call write_netlist,$(GATES_ENGINE_DB),$@)

gates-netlists: $(GATES_SLICE_NETLIST) $(GATES_ENGINE_NETLIST)

GATES_COMMON_FILES = rtl/common/ete_pkg.sv $(GATES_BUILD)/cells.v $(GATES_CELL_MODELS) $(GATES_MEMORY_MODELS)

# STITCHED CHAIN LENGTHS
# The stitching step's report gives the flops of each chain. The engine's ports take the 128 top
# chains first and then the 48 chains of each slice, slice 0 first.
GATES_SLICE_CHAINS ?= $(FLOW_BUILD)/ete_slice/reports/asap7/ete_slice/base/scan_chains.txt
GATES_ENGINE_CHAINS ?= $(FLOW_BUILD)/ete_engine/reports/asap7/ete_engine/base/scan_chains.txt
chain_lengths = awk 'NR > 1 { print $$1, $$3 }' $(1) | sort -n | awk -v chains=$(2) \
  '$$1 != NR - 1 { exit 1 } { printf "%x\n", $$2 } END { if (NR != chains) exit 1 }'

$(GATES_OUT)/ete_slice_lengths.hex: FORCE
	@mkdir -p $(@D)
	@$(call chain_lengths,$(GATES_SLICE_CHAINS),48) > $@ \
	  || { echo "$(GATES_SLICE_CHAINS) does not list chains 0 to 47"; rm -f $@; exit 1; }

$(GATES_OUT)/ete_engine_lengths.hex: FORCE
	@mkdir -p $(@D)
	@$(call chain_lengths,$(GATES_ENGINE_CHAINS),128) > $@ \
	  || { echo "$(GATES_ENGINE_CHAINS) does not list chains 0 to 127"; rm -f $@; exit 1; }
	@for slice in 0 1 2 3; do $(call chain_lengths,$(GATES_SLICE_CHAINS),48) || exit 1; done >> $@ \
	  || { echo "$(GATES_SLICE_CHAINS) does not list chains 0 to 47"; rm -f $@; exit 1; }

# SCAN FLUSH
# scan_en and test_mode are high, and every chain must return the pattern after exactly its
# stitched length. The table of lengths is in the log.
SCAN_FLUSH_FILES_ete_slice = $(GATES_COMMON_FILES) $(GATES_SLICE_NETLIST) \
  tb/gates/scan_flush_check.sv tb/gates/scan_flush_slice_tb.sv
SCAN_FLUSH_FILES_ete_engine = $(GATES_COMMON_FILES) $(GATES_SLICE_NETLIST) $(GATES_ENGINE_NETLIST) \
  tb/gates/scan_flush_check.sv tb/gates/scan_flush_engine_tb.sv
SCAN_FLUSH_TOP_ete_slice := scan_flush_slice_tb
SCAN_FLUSH_TOP_ete_engine := scan_flush_engine_tb

# Scan flops in each netlist, for the check that every one of them lies on a chain
count_scan_flops = $$(grep -c '^ SDFH' $(1))
SCAN_FLOPS_ete_slice = $(call count_scan_flops,$(GATES_SLICE_NETLIST))
SCAN_FLOPS_ete_engine = $$(( $(call count_scan_flops,$(GATES_ENGINE_NETLIST)) + \
  $$(grep -c '^ ete_slice ' $(GATES_ENGINE_NETLIST)) * $(call count_scan_flops,$(GATES_SLICE_NETLIST)) ))

# A run passes on exit status 0 and its verdict line, so that a crash or a cut log fails.
gates_verdict = \
  status=$$?; grep -E "^(SUMMARY|UNKNOWN)" $(1) | head -12; grep -E " FAIL" $(1) | head -20; \
  if [ $$status -eq 0 ] && grep -q "^$(2) PASS" $(1); then echo "$(3): $(2) PASS"; \
  else echo "$(3): $(2) FAIL (exit $$status), see $(1)"; tail -n 3 $(1); false; fi

scan_flush_level = ( \
  echo "== scan flush of $(1) at $(GATES_STAGE)"; \
  printf '%s\n' $(SCAN_FLUSH_FILES_$(1)) > $(GATES_OUT)/scan_flush_$(1).f; \
  $(call simulate_gates,$(GATES_OUT)/scan_flush_$(1).f,$(SCAN_FLUSH_TOP_$(1)),+lengths=$(GATES_OUT)/$(1)_lengths.hex +scan_flops=$(SCAN_FLOPS_$(1)),$(GATES_OUT)/scan_flush_$(1).log); \
  $(call gates_verdict,$(GATES_OUT)/scan_flush_$(1).log,SCAN FLUSH,$(1)) && \
  awk '$$4 == "PASS" || $$4 == "FAIL" { print $$2 }' $(GATES_OUT)/scan_flush_$(1).log | sort -n | uniq -c \
    | awk '{ printf "  %d chains of %d flops\n", $$1, $$2 }' )

scan-flush-ete_slice: $(SCAN_FLUSH_FILES_ete_slice) $(GATES_OUT)/ete_slice_lengths.hex
	@$(call scan_flush_level,ete_slice)

scan-flush-ete_engine: $(SCAN_FLUSH_FILES_ete_engine) $(GATES_OUT)/ete_engine_lengths.hex
	@$(call scan_flush_level,ete_engine)

# Both levels run, and the target fails if either failed.
scan-flush: $(SCAN_FLUSH_FILES_ete_engine) $(GATES_OUT)/ete_slice_lengths.hex $(GATES_OUT)/ete_engine_lengths.hex
	@failed=0; \
	  $(call scan_flush_level,ete_slice) || failed=1; \
	  $(call scan_flush_level,ete_engine) || failed=1; \
	  exit $$failed

# The top's chains are stitched again along its clock tree, so its flush runs on that stage too.
scan-flush-cts:
	@$(MAKE) --no-print-directory scan-flush-ete_engine GATES_STAGE=4_cts

# RESET X CHECK
# The engine with its slices, from X, through both resets at their minimum length, with light
# traffic. Every one-bit output must be known at every falling edge of either clock afterwards.
RESET_XCHECK_FILES = $(GATES_COMMON_FILES) $(GATES_SLICE_NETLIST) $(GATES_ENGINE_NETLIST) \
  tb/gates/reset_xcheck_tb.sv
RESET_XCHECK_CYCLES ?= 800

reset-xcheck: $(RESET_XCHECK_FILES)
	@echo "== reset X check of ete_engine at $(GATES_STAGE)"
	@mkdir -p $(GATES_OUT)
	@printf '%s\n' $(RESET_XCHECK_FILES) > $(GATES_OUT)/reset_xcheck.f
	@$(call simulate_gates,$(GATES_OUT)/reset_xcheck.f,reset_xcheck_tb,+cycles=$(RESET_XCHECK_CYCLES),$(GATES_OUT)/reset_xcheck.log); \
	  $(call gates_verdict,$(GATES_OUT)/reset_xcheck.log,RESET XCHECK,ete_engine)
