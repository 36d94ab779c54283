# Pauillac-FRE build entry points

SIGNOFF ?= signoff
JOBS ?= 4
CHECKS ?= lock,design,bench,mutants
OUT = build/signoff-runs

include flow/Makefile

.PHONY: ci bench bench-slice bench-top early early-slice early-top model floorplan-check

# checks run on every landing
ci: bench early floorplan-check

# bench runs and mutants on the RTL, at both levels
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/fre_slice.toml --only $(CHECKS) -j $(JOBS) --out $(OUT)/fre_slice.bench

bench-top:
	$(SIGNOFF) run signoff/pauillac_fre.toml --only $(CHECKS) -j $(JOBS) --out $(OUT)/pauillac_fre.bench

# constraints and taps before routing
early: early-slice early-top

early-slice: slice-ci
	$(SIGNOFF) run signoff/fre_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(JOBS) --out $(OUT)/fre_slice.early

early-top: top-synth
	$(SIGNOFF) run signoff/pauillac_fre.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out $(OUT)/pauillac_fre.early

# floorplan and scan targets, and the check's own bad-input case
floorplan-check: slice-ci flow-test

# Murphi models, outside CI
model:
	$(MAKE) -C model
