# Murphi models of the reentry sequencer

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

MODELS  := protocol pipeline

# Rule 6 of the pipeline model gives no counterexample at its size, because a
# second REENTRY of one entry needs a free entry first (see the model-checking chapter of the specification).
protocol_WEAKEN := 1 2 3 4 5 6 7 8 9 10 11 12 13 14
pipeline_WEAKEN := 1 2 3 4 5 7 8 9 10

RUMUR_FLAGS := --deadlock-detection off --colour off
CFLAGS_MODEL := -O2 -mcx16

.PHONY: all counterexamples clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# build and check one model; fail on an error, a violated property or the time limit
$(MODELS): %: %.m | $(BUILD)
	@echo "model $*: generating and compiling the verifier"
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) -o $(BUILD)/$*.c $<
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	echo "model $*: $$((end - start)) s wall clock"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, not finished within $(LIMIT) s"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$*.log || [ $$status -ne 0 ]; then \
	  grep -m1 -A2 "error trace for" $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Run each model with one rule removed at a time. Each run must fail, and its
# shortest trace is kept in the log (one thread, so the search is breadth first).
counterexamples: | $(BUILD)
	@status=0; \
	for run in $(foreach model,$(MODELS),$(foreach weaken,$($(model)_WEAKEN),$(model):$(weaken))); do \
	    model=$${run%:*}; weaken=$${run#*:}; \
	    name=$$model-weaken-$$weaken; \
	    sed "s/^  WEAKEN      : 0;/  WEAKEN      : $$weaken;/" $$model.m > $(BUILD)/$$name.m; \
	    $(RUMUR) $(RUMUR_FLAGS) --threads 1 -o $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	    $(CC) $(CFLAGS_MODEL) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	    if grep -q "No error found" $(BUILD)/$$name.log; then \
	      echo "$$name: FAIL, no counterexample"; status=1; \
	    elif ! grep -q -E "error trace for|violated" $(BUILD)/$$name.log; then \
	      echo "$$name: FAIL, no result within $(LIMIT) s"; status=1; \
	    else \
	      steps=$$(grep -c -E "^Rule .* fired" $(BUILD)/$$name.log); \
	      reason=$$(grep -m1 -i -E "assertion failed|invariant .* failed|violated" $(BUILD)/$$name.log \
	                | sed -e "s/^[[:space:]]*//" -e "s/.*: //"); \
	      echo "$$name: counterexample in $$steps steps: $$reason"; \
	    fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
