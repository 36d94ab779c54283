# Hand-off views for chip integration
# The views come from the final databases and sign-off runs that make signoff
# leaves, so run it first. Each input can point elsewhere, for example
# make handoff HANDOFF_TOP_SIGNOFF=build/signoff/pauillac_fre.other

HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_SLICE_SIGNOFF ?= $(SLICE_SIGNOFF)
HANDOFF_SLICE_IR ?= $(HANDOFF_SLICE_SIGNOFF)
HANDOFF_SLICE_RUN ?= release
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
HANDOFF_TOP_IR ?= $(HANDOFF_TOP_SIGNOFF)
HANDOFF_TOP_RUN ?= release

.PHONY: handoff handoff-cases handoff-mbist handoff-image

handoff:
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_THREADS=$(JOBS) scripts/handoff/handoff.sh --out $(HANDOFF_DIR) \
	  --slice-results $(HANDOFF_SLICE_RESULTS) --slice-views $(HANDOFF_SLICE_VIEWS) \
	  --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --slice-ir $(HANDOFF_SLICE_IR) --slice-run $(HANDOFF_SLICE_RUN) \
	  --top-results $(HANDOFF_TOP_RESULTS) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --top-ir $(HANDOFF_TOP_IR) --top-run $(HANDOFF_TOP_RUN) 2>&1 | tee $(HANDOFF_DIR)/handoff.log

# each read-back on a damaged copy of the views that make handoff wrote
handoff-cases:
	scripts/handoff/bad_inputs.sh $(HANDOFF_DIR)

# memory BIST alone, on the netlists that sign-off wrote
handoff-mbist:
	MBIST_THREADS=$(JOBS) scripts/handoff/mbist.sh --out $(HANDOFF_DIR)/mbist \
	  --top $(HANDOFF_TOP_SIGNOFF)/layout/final.v --slice $(HANDOFF_SLICE_SIGNOFF)/layout/final.v \
	  --signoff-top $(HANDOFF_TOP_SIGNOFF) --signoff-slice $(HANDOFF_SLICE_SIGNOFF)

# picture of the routed top for the README
handoff-image:
	scripts/handoff/top_image.sh $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/pauillac_fre.png
