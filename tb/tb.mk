include tools/sim.mk

# TESTBENCH

TB_BUILD := build/tb
TB_TOP := ete_engine_tb
TB_CLK_PERIOD_NS := 0.68
TB_THREADS ?= 4

TB_RTL := rtl/common/ete_pkg.sv \
  $(filter-out rtl/common/ete_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  rtl/slice/ete_slice_pkg.sv \
  $(filter-out rtl/slice/ete_slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TB_MODELS := $(sort $(wildcard model/sram/*.sv)) $(sort $(wildcard model/cells/*.v))
TB_SOURCES := model/ete_model_pkg.sv tb/ete_tb_if.sv tb/ete_tb_pkg.sv tb/ete_scoreboard_pkg.sv \
  tb/ete_revision_pkg.sv tb/ete_tests_pkg.sv tb/ete_pu_agent.sv tb/ete_fabric_adapter.sv tb/ete_engine_tb.sv
TB_FILES := $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)

# Files that the runs read from the project's root
TB_DATA := tests/cases/bf16_add.hex

# RUNS
# Each run is named by its plusargs, as designs/ete_engine.json lists them.
TB_RUNS := workload mixed_1 mixed_2 mixed_3 resets reset_sweep reset_random review ageing promotion saturation \
  directed
TB_ARGS_workload := +test=workload
TB_ARGS_mixed_1 := +test=mixed +seed=1
TB_ARGS_mixed_2 := +test=mixed +seed=2
TB_ARGS_mixed_3 := +test=mixed +seed=3
TB_ARGS_resets := +test=resets +seed=3
TB_ARGS_reset_sweep := +test=reset_sweep +seed=4
TB_ARGS_reset_random := +test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5
TB_ARGS_review := +test=review +seed=6
TB_ARGS_ageing := +test=ageing +seed=7
TB_ARGS_promotion := +test=promotion +seed=8
TB_ARGS_saturation := +test=saturation +seed=9
TB_ARGS_directed := +test=directed +seed=10
tb_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(TB_ARGS_$(1)))),1)

TB_FOUR_STATE := sim-$(SIM_FOUR_STATE)

.PHONY: sim sim-build $(TB_FOUR_STATE) $(addprefix sim-lanes32-,$(TB32_RUNS)) $(addprefix sim-,$(TB_RUNS)) $(addprefix $(TB_FOUR_STATE)-,$(TB_RUNS))

# VERILATOR
TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)

$(TB_BINARY): $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing --assert -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || (grep -m 20 "%Error" $(TB_BUILD)/verilator.log; false)

sim-build: $(TB_BINARY)

# A run passes when its last line, before the simulator's own closing report, is BENCH PASS.
tb_last_line = grep -v '^- ' $(1) | tail -n 1
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BINARY)
	@$(TB_BINARY) $(TB_ARGS_$*) +period_ns=$(TB_CLK_PERIOD_NS) > $(TB_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep "^FIGURE" $(TB_BUILD)/$*.log; \
	  if [ $$status -eq 0 ] && [ "$$($(call tb_last_line,$(TB_BUILD)/$*.log))" = "BENCH PASS" ]; then \
	    echo "$*: BENCH PASS"; \
	  else \
	    echo "$*: FAIL (exit $$status), see $(TB_BUILD)/$*.log"; tail -n 5 $(TB_BUILD)/$*.log; false; \
	  fi

# 32 LANES
# The sizing parameter is a constant of ete_pkg, which no port or parameter of the engine
# carries, so this build compiles a copy of the package with DEFAULT_LANES at 32. The
# testbench reads LANES from ENGINE_INFO and sets its targets from it.
TB32_BUILD := $(TB_BUILD)/lanes32
TB32_PACKAGE := $(TB32_BUILD)/ete_pkg.sv
TB32_BINARY := $(TB32_BUILD)/verilator/V$(TB_TOP)
TB32_RUNS := $(TB_RUNS)

$(TB32_PACKAGE): rtl/common/ete_pkg.sv tb/tb.mk
	@mkdir -p $(TB32_BUILD)
	sed 's/\(localparam int DEFAULT_LANES = \)[0-9]*;/\132;/' $< > $@
	@grep -q "localparam int DEFAULT_LANES = 32;" $@ || (echo "DEFAULT_LANES not found in $<"; rm -f $@; false)

$(TB32_BINARY): $(TB32_PACKAGE) $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB32_BUILD)/verilator
	verilator --binary --timing --assert -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
	  -Mdir $(TB32_BUILD)/verilator -o V$(TB_TOP) $(TB32_PACKAGE) $(filter-out rtl/common/ete_pkg.sv,$(TB_FILES)) \
	  > $(TB32_BUILD)/verilator.log 2>&1 || (grep -m 20 "%Error" $(TB32_BUILD)/verilator.log; false)

$(addprefix sim-lanes32-,$(TB32_RUNS)): sim-lanes32-%: $(TB32_BINARY)
	@$(TB32_BINARY) $(TB_ARGS_$*) +period_ns=$(TB_CLK_PERIOD_NS) > $(TB32_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep "^FIGURE" $(TB32_BUILD)/$*.log; \
	  if [ $$status -eq 0 ] && [ "$$($(call tb_last_line,$(TB32_BUILD)/$*.log))" = "BENCH PASS" ]; then \
	    echo "lanes32 $*: BENCH PASS"; \
	  else \
	    echo "lanes32 $*: FAIL (exit $$status), see $(TB32_BUILD)/$*.log"; tail -n 5 $(TB32_BUILD)/$*.log; false; \
	  fi

sim:
	@failed=0; \
	  for run in $(TB_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run || failed=1; done; \
	  for run in $(TB32_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-lanes32-$$run || failed=1; done; \
	  exit $$failed

# FOUR-STATE SIMULATOR
# The target is sim- followed by the simulator's name from tools/sim.mk.
$(TB_BUILD)/files.f: $(TB_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $@

# Runs with a random start of the design's registers use the simulator's own option for it.
TB_RANDOM_START_RUNS := reset_random
tb_simulate = $(if $(filter $(1),$(TB_RANDOM_START_RUNS)),simulate_random_start,simulate)

TB_FOUR_STATE_LOG = $(TB_BUILD)/$(SIM_FOUR_STATE)_$(1).log

$(addprefix $(TB_FOUR_STATE)-,$(TB_RUNS)): $(TB_FOUR_STATE)-%: $(TB_BUILD)/files.f
	@$(call $(call tb_simulate,$*),$(TB_BUILD)/files.f,$(TB_TOP),$(call tb_seed,$*),$(TB_ARGS_$*) +period_ns=$(TB_CLK_PERIOD_NS),$(call TB_FOUR_STATE_LOG,$*)); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$($(call tb_last_line,$(call TB_FOUR_STATE_LOG,$*)))" = "BENCH PASS" ]; then \
	    echo "$*: BENCH PASS"; \
	  else \
	    echo "$*: FAIL (exit $$status), see $(call TB_FOUR_STATE_LOG,$*)"; tail -n 5 $(call TB_FOUR_STATE_LOG,$*); false; \
	  fi

$(TB_FOUR_STATE):
	@failed=0; \
	  for run in $(TB_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TB_FOUR_STATE)-$$run || failed=1; done; \
	  exit $$failed
