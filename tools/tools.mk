# Programs of each step and their own options. The Makefile includes this file, and nothing
# outside tools/ names a program.

# SYNTHESIS
# The script reads the SYNTH_* variables that the Makefile exports for each level.
SYNTH_PROGRAM := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

define synthesize
	$(SYNTH_PROGRAM) --run-record $(@D)/run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; false)
endef

# PLACE AND ROUTE
# The stock flow runs on this program in place of openroad, from the synthesized netlist. It
# reads OpenROAD's commands; its own database is passed on to other programs as DEF.
PNR_PROGRAM := /usr/local/bin/laypnr
FLOW_TOOL_VARIABLES := OPENROAD_EXE=$(PNR_PROGRAM) PNR_TOOL=laypnr \
  ETE_REPAIR_SETTINGS=$(CURDIR)/tools/repair_settings.tcl
# At the top, wire estimates foretell extraction from the placement on, and the routed design gets
# a timing repair on extracted parasitics before the fillers go in.
# The timing check after placement estimates as the flow does (ESTIMATE_SETTINGS_ete_engine).
ESTIMATE_SETTINGS_ete_engine := $(CURDIR)/tools/estimate_rules.tcl
ESTIMATE_RULES := ETE_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLOW_TOOL_VARIABLES_ete_engine := LAYER_PARASITICS_FILE=$(ESTIMATE_SETTINGS_ete_engine) \
  PRE_FILLCELL_TCL=$(CURDIR)/tools/route_eco.tcl $(ESTIMATE_RULES)
FLOW_TOOL_INPUTS_ete_engine := tools/estimate_rules.tcl tools/repair_settings.tcl
FLOW_TOOL_ROUTE_INPUTS_ete_engine := tools/route_eco.tcl
PNR_RUN = $(PNR_PROGRAM) -no_init -exit

# SIMULATION AND EQUIVALENCE
SIM_PROGRAM := poppy
EQUIV_PROGRAM := eqcheck

# PRESENCE OF THE PROGRAMS
# CI runs this first, so that a missing program fails at once with its name.
tools-check:
	@for program in $(SYNTH_PROGRAM) $(PNR_PROGRAM) $(SIM_PROGRAM) $(EQUIV_PROGRAM); do \
	  command -v $$program > /dev/null || { echo "$$program is not installed"; exit 1; }; \
	done
