# Flow settings shared by both levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
# The slow corner drives mapping, and the platform's default is the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# RTL by level
# Each level reads only its own files, so that an edit at one level leaves
# the other built.
RTL_DIR = $(PROJECT_DIR)/rtl
SHARED_RTL = $(addprefix $(RTL_DIR)/,fre_pkg.sv fre_clock_gate.sv fre_sync.sv fre_reset_sync.sv)
SLICE_RTL = $(RTL_DIR)/fre_sram_sp.sv $(sort $(wildcard $(RTL_DIR)/slice_*.sv)) \
	$(RTL_DIR)/fre_mbist.sv $(RTL_DIR)/fre_slice.sv
TOP_RTL = $(filter-out $(SHARED_RTL) $(SLICE_RTL),$(sort $(wildcard $(RTL_DIR)/*.sv)))

# SRAM views
SRAM_256X64_LEF = $(KIT_DIR)/lef/fakeram_256x64.lef
SRAM_256X64_LIB = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
REGFILE_64X64_LEF = $(KIT_DIR)/lef/fakeregfile_64x64.lef
REGFILE_64X64_LIB = $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The fakeregfile ships no layout, so the GDS merge must allow empty fake cells.
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_FLOP = SDFHx1_ASAP7_75t_R
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# clock tree
# Port budgets follow the built tree, so the tree step skips its own repair
# and cts_finish.tcl repairs after reading the constraints again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Left to choose, the tree builder built both levels' trees of BUFx24 alone
# (1,102 in a slice). At idle the clock network drew 13.3 of the 14.7 mW of
# standard-cell power, 10.1 mW of it the buffers' internal power (runs:
# Balanced clock tree); in the typical library a BUFx24 takes about 5.6 fJ a
# cycle inside and 2.4 fF at its input, a BUFx8 1.9 fJ and 0.9 fF, a BUFx4
# 1.0 fJ and 0.6 fF.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export FLOW_SDC_FILE = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/buffer_test_nets.tcl

# The kit has no antenna rules, and the flow's antenna step after a global
# route with overflow left no routes for the parasitics (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# corners for views and hold repair
# From the tree on, hold is repaired at the fast corner and setup at the slow
# one. Hold inside the slice comes out a few ps worse in flat timing, so the
# flow keeps a margin.
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 10
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
