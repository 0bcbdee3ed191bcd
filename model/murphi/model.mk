# PROTOCOL MODELS
# Each run is one model at one size. A run fails on an error trace, on a crash, and when it
# passes the time limit, since an unfinished search proves nothing.
BUILD ?= build
MODEL_BUILD := $(BUILD)/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUNS := tracker tracker_core_reset tracker_fabric_reset pipeline pipeline_lanes8

.PHONY: model model-counterexamples $(addprefix model-,$(MODEL_RUNS))

$(MODEL_BUILD)/tracker.m: model/murphi/tracker.m
	@mkdir -p $(@D)
	cp $< $@

# The reset runs keep one delta in flight and take no delta after the reset.
$(MODEL_BUILD)/tracker_core_reset.m: model/murphi/tracker.m
	@mkdir -p $(@D)
	sed -e 's/^  RESET: 0; /  RESET: 1; /' -e 's/^  DELTAS: 2; /  DELTAS: 1; /' $< > $@
	grep -q '^  RESET: 1; ' $@ && grep -q '^  DELTAS: 1; ' $@

$(MODEL_BUILD)/tracker_fabric_reset.m: model/murphi/tracker.m
	@mkdir -p $(@D)
	sed -e 's/^  RESET: 0; /  RESET: 2; /' -e 's/^  DELTAS: 2; /  DELTAS: 1; /' $< > $@
	grep -q '^  RESET: 2; ' $@ && grep -q '^  DELTAS: 1; ' $@

$(MODEL_BUILD)/pipeline.m: model/murphi/pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# At 8 lanes the window holds one delta.
$(MODEL_BUILD)/pipeline_lanes8.m: model/murphi/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  BEATS: 1; /  BEATS: 4; /' -e 's/^  WINDOW: 2; /  WINDOW: 1; /' $< > $@
	grep -q '^  BEATS: 4; ' $@ && grep -q '^  WINDOW: 1; ' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^	[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^	//'); \
	if [ $$status -eq 0 ] && grep -q '^	No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "PASS $* ($$seconds s wall): $$states"; \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL $* timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	else \
	  grep -E 'Assertion failed|failed|deadlock|not hit|read of undefined|error:' $(MODEL_BUILD)/$*.log | head -3; \
	  echo "FAIL $* (exit $$status, $$seconds s): $$states, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# Runs go one at a time, each on MODEL_THREADS threads, and every run is reported.
model:
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "MODEL FAIL:$$failed"; exit 1; fi; \
	echo "MODEL PASS"

# COUNTEREXAMPLES
# Each line of the list takes one fix out of a model, and the run must then fail with the
# message of the check that found it. This keeps every trace that a testbench case is drawn from.
# One thread keeps the search order, and so the trace and its message, the same from run to run.
COUNTEREXAMPLE_THREADS ?= 1

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	while IFS='|' read -r name model message expression; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  base=$(MODEL_BUILD)/counterexample_$$name; \
	  sed -e "$$expression" model/murphi/$$model.m > $$base.m; \
	  if cmp -s $$base.m model/murphi/$$model.m; then \
	    echo "FAIL $$name: the fix is no longer in $$model.m"; failed="$$failed $$name"; continue; \
	  fi; \
	  rumur --threads $(COUNTEREXAMPLE_THREADS) --output $$base.c $$base.m \
	    && $(CC) -std=c11 -O2 -mcx16 -o $$base.verifier $$base.c -lpthread \
	    && timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1; \
	  if grep -Eq "$$message" $$base.log && grep -q '^	1 error(s) found' $$base.log; then \
	    echo "PASS $$name: $$message, $$(grep -E '^	[0-9]+ states, ' $$base.log | sed 's/^	//')"; \
	  else \
	    echo "FAIL $$name: no '$$message' in $$base.log"; failed="$$failed $$name"; \
	  fi; \
	done < model/murphi/counterexamples.txt; \
	if [ -n "$$failed" ]; then echo "COUNTEREXAMPLES FAIL:$$failed"; exit 1; fi; \
	echo "COUNTEREXAMPLES PASS"
