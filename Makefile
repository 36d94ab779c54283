# Pauillac-FRE build entry points

SIGNOFF ?= signoff
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
JOBS ?= 4
CHECKS ?= lock,design,bench,coverage,mutants
OUT = build/signoff-runs

include flow/Makefile

.PHONY: ci ci-checks bench bench-slice bench-top early early-place early-slice early-top model floorplan-check
.PHONY: signoff signoff-levels signoff-slice signoff-top project-checks script-tests
.PHONY: flat-timing scan-shift four-state power-ratios gating-share sram-duty vt-share utilization

# checks run on every landing
# CI places the top's synthesis on views of the placed slice, so that it
# never waits for the slice's routing. The parts run side by side, each on a
# thread count of its own. The slice's flow into the top's early run is the
# longest part and mostly runs on one thread, so the bench runs take 12 of
# the 15 cores and leave the rest to it.
ci:
	$(MAKE) -j 8 -k --output-sync=target SLICE_VIEW_STAGE=3_place NUM_CORES=4 \
	  BENCH_TOP_JOBS=8 BENCH_SLICE_JOBS=4 EARLY_JOBS=6 ci-checks

ci-checks: bench early floorplan-check four-state

# bench runs, coverage and mutants on the RTL, at both levels
BENCH_SLICE_JOBS ?= $(JOBS)
BENCH_TOP_JOBS ?= $(JOBS)

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/fre_slice.toml --only $(CHECKS) -j $(BENCH_SLICE_JOBS) --out $(OUT)/fre_slice.bench

bench-top:
	$(SIGNOFF) run signoff/pauillac_fre.toml --only $(CHECKS) -j $(BENCH_TOP_JOBS) --out $(OUT)/pauillac_fre.bench

# constraints and taps before routing
# The flow's makefile can't build its stages in parallel, so each part that
# reaches into it does so in a serial make. The slice is placed once, before
# the parts that read it start. Each early run times two modes at three
# corners, six sessions.
EARLY_JOBS ?= $(JOBS)

early: early-slice early-top

early-place:
	$(MAKE) -j1 slice-place

early-slice: early-place
	$(SIGNOFF) run signoff/fre_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(EARLY_JOBS) --out $(OUT)/fre_slice.early

early-top: early-place
	$(MAKE) -j1 top-synth
	$(SIGNOFF) run signoff/pauillac_fre.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(EARLY_JOBS) --out $(OUT)/pauillac_fre.early

# floorplan and scan targets, and the check's own bad-input case
floorplan-check: early-place
	$(MAKE) -j1 slice-check flow-test

# Murphi models, outside CI
model:
	$(MAKE) -C model

# full sign-off
# Both levels are built from the sources to GDS, the sign-off command runs on
# each, then the project's own checks run on the final databases. Every step
# runs even when an earlier one fails, and the summary lists where each result
# lies.
SLICE_SIGNOFF = build/signoff/fre_slice
TOP_SIGNOFF = build/signoff/pauillac_fre
REPORTS = build/reports
FINAL_SLICE = $(SLICE_RESULTS)/6_final.odb
FINAL_TOP = $(TOP_RESULTS)/6_final.odb

signoff:
	$(MAKE) -k signoff-levels project-checks; status=$$?; \
	  scripts/signoff_summary.sh; exit $$status

signoff-levels: signoff-slice signoff-top

signoff-slice: slice-final
	$(SIGNOFF) run signoff/fre_slice.toml -j $(JOBS)

signoff-top: top-final signoff-slice
	$(SIGNOFF) run signoff/pauillac_fre.toml -j $(JOBS)

# the project's own checks of the final design
project-checks: flat-timing scan-shift four-state power-ratios gating-share sram-duty vt-share utilization

flat-timing: signoff-levels
	mkdir -p $(REPORTS)
	tclsh scripts/flat_timing.tcl --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF) 2>&1 | tee $(REPORTS)/flat_timing.log

scan-shift: slice-final top-final
	mkdir -p $(REPORTS)
	scripts/scan_shift.sh --out build/scan/fre_slice $(FINAL_SLICE) 2>&1 | tee $(REPORTS)/scan_shift_slice.log
	scripts/scan_shift.sh --out build/scan/pauillac_fre $(FINAL_TOP) $(FINAL_SLICE) 2>&1 | tee $(REPORTS)/scan_shift.log

four-state:
	mkdir -p $(REPORTS)
	scripts/four_state.sh 2>&1 | tee $(REPORTS)/four_state.log

# Sign-off writes parasitics for each corner it times (SS.spef and FF.spef,
# the same wires); the power runs read the slow corner's file.
power-ratios: signoff-levels
	mkdir -p $(REPORTS)
	scripts/power/run_power.sh $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v \
	  $(TOP_SIGNOFF)/parasitics/SS.spef $(SLICE_SIGNOFF)/parasitics/SS.spef 2>&1 | tee $(REPORTS)/power_ratios.log

gating-share: signoff-levels
	mkdir -p $(REPORTS)
	scripts/power/gating_share.sh $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v 2>&1 | tee $(REPORTS)/gating_share.log

sram-duty:
	mkdir -p $(REPORTS)
	scripts/power/sram_duty.sh 2>&1 | tee $(REPORTS)/sram_duty.log

vt-share: slice-final top-final
	mkdir -p $(REPORTS)
	tclsh scripts/vt_share.tcl --slice $(FINAL_SLICE) --top $(FINAL_TOP) 2>&1 | tee $(REPORTS)/vt_share.log

utilization: slice-place top-place
	mkdir -p $(REPORTS)
	tclsh scripts/utilization.tcl 2>&1 | tee $(REPORTS)/utilization.log

# each project check on a bad input, outside CI since most need built databases
script-tests: slice-final top-final
	tests/cases/run_floorplan_cases.sh $(SLICE)
	tests/cases/scan_bad_chain.sh $(FINAL_SLICE)
	tests/cases/four_state_cases.sh
	tests/cases/run_report_cases.sh
	tests/cases/run_power_cases.sh $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v

# hand-off views for chip integration
include scripts/handoff/handoff.mk
