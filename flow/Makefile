# Physical flow for the slice and the top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
export FLOW_HOME

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the platform bars the rest.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
SLICE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/fre_slice/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/pauillac_fre/config.mk

SLICE_RESULTS = $(FLOW_WORK)/results/asap7/fre_slice/base
TOP_RESULTS = $(FLOW_WORK)/results/asap7/pauillac_fre/base
SLICE_VIEWS = $(FLOW_WORK)/views/fre_slice

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views
.PHONY: slice-check slice-ci slice-timing
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-check top-timing
.PHONY: flow-test

# slice stages
slice-synth:
	$(SLICE) synth

slice-floorplan:
	$(SLICE) floorplan

slice-place:
	$(SLICE) place

slice-cts:
	$(SLICE) cts

slice-route:
	$(SLICE) route

# ECO on the routed slice
# The ECO starts from the routed and filled database each time, and its
# result takes the place of 5_route.odb, which the final stage reads. The
# clock slew limit is sign-off's, at the typical corner. The slice is routed
# again in full after the repair, which took 14.4 ps of setup and 3.5 ps of
# hold at FF on run slice-s2, so the setup and hold margins cover that.
ECO_CORNERS = slow typ fast
ECO_SETTINGS = ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
	ECO_CLOCK_SLEW_LIMIT=60 ECO_CLOCK_SLEW_CORNER=typ ECO_CLOCK_SLEW_MARGIN=5 ECO_MAX_BUFFER_PERCENT=1

slice-eco: slice-route
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile $(SLICE_RESULTS)/5_5_slew.odb

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl \
	  $(FLOW_DIR)/eco_route.tcl
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  CORNERS="$(ECO_CORNERS)" $(ECO_SETTINGS)
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  CORNERS="$(ECO_CORNERS)"

# Slew repair after the ECO's full re-route, which changes every wire: nets
# whose slew comes within 10% of the cells' 320 ps limit on the re-routed
# slice's extraction are repaired, and only their nets are routed again
# (eco_slew.tcl). Its result takes the place of 5_route.odb. On run slice-r6
# the re-route took a net of 118 loads to 317 ps at SS, which sign-off read
# as 326 ps at FF; routed again in full after a repair at a 20% margin, the
# slice lost 23 ps of setup (run slice-r7).
SLEW_SETTINGS = ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10

$(SLICE_RESULTS)/5_5_slew.odb: $(SLICE_RESULTS)/5_4_eco.odb $(FLOW_DIR)/eco_slew.tcl
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_slew \
	  CORNERS="$(ECO_CORNERS)" $(SLEW_SETTINGS)
	cp $@ $(SLICE_RESULTS)/5_route.odb

# SLICE_ECO_TARGET= leaves the ECO out, for a final stage on the routed
# database as it stands.
SLICE_ECO_TARGET ?= slice-eco

slice-final: $(SLICE_ECO_TARGET)
	$(SLICE) finish

# slice abstract, timing views and layout for the top
# The views come from the routed slice. CI places the top's synthesis on views
# of the placed slice instead (SLICE_VIEW_STAGE=3_place), which give the same
# abstract and ports.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_TARGET = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-final,slice-place)

slice-views: $(SLICE_VIEW_TARGET)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	  $(SLICE_VIEWS)/$(SLICE_VIEW_STAGE).stamp

# write each corner's view in a session of its own
$(SLICE_VIEWS)/$(SLICE_VIEW_STAGE).stamp: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	mkdir -p $(SLICE_VIEWS)
	rm -f $(SLICE_VIEWS)/*.stamp
	for corner in slow typ fast; do \
	  $(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE_VIEWS) || exit 1; \
	done
	if [ -f $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).gds ]; then \
	  cp $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).gds $(SLICE_VIEWS)/fre_slice.gds; fi
	touch $@

# slice checks on the placed database
slice-check:
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(SLICE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

slice-ci: slice-place slice-check

slice-timing:
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place

# top stages
# TOP_VIEWS_TARGET= skips rebuilding the slice's views, for a top run on views
# that stand already.
TOP_VIEWS_TARGET ?= slice-views

top-synth: $(TOP_VIEWS_TARGET)
	$(TOP) synth FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-floorplan: $(TOP_VIEWS_TARGET)
	$(TOP) floorplan FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-place: $(TOP_VIEWS_TARGET)
	$(TOP) place FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-cts: $(TOP_VIEWS_TARGET)
	$(TOP) cts FRE_SLICE_VIEWS=$(SLICE_VIEWS)

# repair on CUGR's routes
# Each round repairs setup with the slow corner alone, then hold at both
# corners, each step routing the design again with CUGR; a last step routes
# the repaired design and writes the guides and 5_1_grt.odb, which the
# detailed route reads. TOP_GRT_ECO=0 leaves CUGR's routes as the stage
# wrote them.
TOP_GRT_ECO ?= 1
TOP_GRT_ECO_ROUNDS ?= 2
GRT_ECO = $(TOP) run RUN_SCRIPT=$(FLOW_DIR)/pauillac_fre/grt_eco.tcl FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-grt: $(TOP_VIEWS_TARGET)
	$(TOP) grt FRE_SLICE_VIEWS=$(SLICE_VIEWS)
	$(if $(filter 1,$(TOP_GRT_ECO)),$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile TOP_VIEWS_TARGET= \
	  $(TOP_RESULTS)/5_1_grt_eco.stamp)

$(TOP_RESULTS)/5_1_grt_eco.stamp: $(TOP_RESULTS)/5_1_grt.odb $(FLOW_DIR)/pauillac_fre/grt_eco.tcl \
	  $(FLOW_DIR)/hold_batch.tcl
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_cugr.odb
	input=5_1_grt_cugr.odb; \
	for round in $$(seq $(TOP_GRT_ECO_ROUNDS)); do \
	  $(GRT_ECO) RUN_LOG_NAME_STEM=5_1_grt_eco_setup_$$round CORNERS=slow GRT_ECO_STEP=setup \
	    GRT_ECO_INPUT=$$input GRT_ECO_OUTPUT=5_1_grt_setup_$$round.odb || exit 1; \
	  $(GRT_ECO) RUN_LOG_NAME_STEM=5_1_grt_eco_hold_$$round GRT_ECO_STEP=hold \
	    GRT_ECO_INPUT=5_1_grt_setup_$$round.odb GRT_ECO_OUTPUT=5_1_grt_hold_$$round.odb || exit 1; \
	  input=5_1_grt_hold_$$round.odb; \
	done; \
	$(GRT_ECO) RUN_LOG_NAME_STEM=5_1_grt_eco_route GRT_ECO_STEP=route GRT_ECO_INPUT=$$input \
	  GRT_ECO_OUTPUT=5_1_grt.odb
	touch $@

top-route: top-grt
	$(TOP) route FRE_SLICE_VIEWS=$(SLICE_VIEWS)

# ECO on the routed top, as on the slice
# Nets that the repair changes are timed on placement estimates, and setup
# repair works on the worst fifth of the failing endpoints, as the tree stage
# does.
TOP_ECO_SETTINGS = $(ECO_SETTINGS) ECO_NET_PARASITICS=placement ECO_TNS_END_PERCENT=20

top-eco: top-route
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile TOP_VIEWS_TARGET= $(TOP_RESULTS)/5_4_eco.odb

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl \
	  $(FLOW_DIR)/eco_route.tcl
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract FRE_SLICE_VIEWS=$(SLICE_VIEWS)
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  CORNERS="$(ECO_CORNERS)" $(TOP_ECO_SETTINGS) FRE_SLICE_VIEWS=$(SLICE_VIEWS)
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  CORNERS="$(ECO_CORNERS)" FRE_SLICE_VIEWS=$(SLICE_VIEWS)
	cp $@ $(TOP_RESULTS)/5_route.odb

TOP_ECO_TARGET ?= top-eco

top-final: $(TOP_VIEWS_TARGET) $(TOP_ECO_TARGET)
	$(TOP) finish FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-check:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=check_place FRE_SLICE_VIEWS=$(SLICE_VIEWS)
	$(TOP) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan FRE_SLICE_VIEWS=$(SLICE_VIEWS)

top-timing:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place FRE_SLICE_VIEWS=$(SLICE_VIEWS)

# floorplan check against a damaged copy of the placed slice
flow-test: slice-place
	$(PROJECT_DIR)/tests/cases/run_floorplan_cases.sh $(SLICE)

# any other stage or clean target of the flow, for example slice-clean_floorplan
slice-%:
	$(SLICE) $*

top-%:
	$(TOP) $* FRE_SLICE_VIEWS=$(SLICE_VIEWS)
