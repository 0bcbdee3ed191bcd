# FOUR-STATE SIMULATOR
# tb/tb.mk calls simulate with the file list, the top, the seed, the plusargs and the log.
SIM_FOUR_STATE := poppy

# Compile and run at once. Exit status 1 on $error or a failed assertion.
define simulate
	$(SIM_FOUR_STATE) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
endef

# The same from a random start of the design's registers instead of X.
define simulate_random_start
	$(SIM_FOUR_STATE) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module ete_engine \
	  $(4) > $(5) 2>&1
endef
