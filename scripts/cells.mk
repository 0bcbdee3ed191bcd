# CELL BREAKDOWN
# The placed cells of each level by class and by the step of the flow that added them, from the
# databases that each stage saved. It reads another build's flow with CELLS_FLOW=PATH. The
# databases are read as they stand: no layout stage is started, and a missing one fails.

.PHONY: cell-breakdown

CELLS_FLOW ?= $(FLOW_BUILD)
CELLS_BUILD ?= $(BUILD)/cells
CELLS_STAGES := 1_synth 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place 4_cts \
  5_1_grt 5_2_route 5_route 6_final
cells_results = $(CELLS_FLOW)/$(1)/results/asap7/$(1)/base
cells_reports = $(CELLS_FLOW)/$(1)/reports/asap7/$(1)/base
# The routed level is timed at the fast corner, with the slice's fast view from the same build.
cells_libs = $(subst $(FLOW_BUILD)/,$(CELLS_FLOW)/,$(call corner_libs,$(1),FF))

# A dump is made again only when its database is newer. The databases are no prerequisites, so
# that make never rebuilds them.
define cells_level
$(CELLS_BUILD)/$(1)/%.cells: FORCE
	@mkdir -p $$(@D)
	@db=$(call cells_results,$(1))/$$*.odb; \
	test -f $$$$db || { echo "FAIL cell-breakdown: no database $$$$db"; exit 1; }; \
	if [ ! -f $$@ ] || [ $$$$db -nt $$@ ]; then \
	  ETE_PART=cells ETE_DB=$$$$db ETE_OUT=$$@ $(PNR_RUN) scripts/cell_breakdown.tcl > $$(@:.cells=.log) 2>&1 \
	    || { tail -5 $$(@:.cells=.log); echo "FAIL cell-breakdown: $$$$db unread"; exit 1; }; \
	fi

$(CELLS_BUILD)/$(1)/final.txt: FORCE
	@mkdir -p $$(@D)
	@db=$(call cells_results,$(1))/6_final.odb; spef=$(call cells_results,$(1))/6_final.spef; \
	for file in $$$$db $$$$spef; do \
	  test -f $$$$file || { echo "FAIL cell-breakdown: no $$$$file"; exit 1; }; \
	done; \
	if [ ! -f $$@ ] || [ $$$$db -nt $$@ ] || [ $$$$spef -nt $$@ ]; then \
	  ETE_PART=final ETE_DB=$$$$db ETE_OUT=$$@ ETE_SPEF=$$$$spef ETE_SDC=constraints/$(1).sdc \
	    ETE_LIBS="$(call cells_libs,$(1))" $(PNR_RUN) scripts/cell_breakdown.tcl > $(CELLS_BUILD)/$(1)/final.log 2>&1 \
	    || { tail -5 $(CELLS_BUILD)/$(1)/final.log; echo "FAIL cell-breakdown: $$$$db unread"; exit 1; }; \
	fi
endef

$(foreach level,$(LEVELS),$(eval $(call cells_level,$(level))))

$(CELLS_BUILD)/cell_breakdown.txt: $(foreach level,$(LEVELS),$(addprefix $(CELLS_BUILD)/$(level)/,\
    $(addsuffix .cells,$(CELLS_STAGES)) final.txt)) scripts/cell_breakdown.py FORCE
	@test -f $(call cells_reports,ete_engine)/clock_balance.txt \
	  || { echo "FAIL cell-breakdown: no $(call cells_reports,ete_engine)/clock_balance.txt"; exit 1; }
	$(PYTHON) scripts/cell_breakdown.py --stages "$(CELLS_STAGES)" --liberty $(LIB_DIR) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --out $@ \
	  $(foreach level,$(LEVELS),--level $(level):$(CELLS_BUILD)/$(level) --reports $(level):$(call cells_reports,$(level)))

cell-breakdown: $(CELLS_BUILD)/cell_breakdown.txt
