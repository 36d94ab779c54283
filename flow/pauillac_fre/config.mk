# Top-level settings

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = pauillac_fre
export DESIGN_NICKNAME = pauillac_fre

# The slice is a hardened block here, so its own RTL stays out.
export VERILOG_FILES = $(SHARED_RTL) $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/pauillac_fre_func.sdc

# slice views and macros
# FRE_SLICE_VIEWS holds the slice's abstract and its timing view per corner.
export SYNTH_BLACKBOXES = fre_slice
export ADDITIONAL_LEFS = $(REGFILE_64X64_LEF) $(FRE_SLICE_VIEWS)/fre_slice.lef
export ADDITIONAL_LIBS = $(REGFILE_64X64_LIB) $(FRE_SLICE_VIEWS)/fre_slice_slow.lib
export ADDITIONAL_GDS = $(FRE_SLICE_VIEWS)/fre_slice.gds
SLOW_LIB_FILES += $(REGFILE_64X64_LIB) $(FRE_SLICE_VIEWS)/fre_slice_slow.lib
FAST_LIB_FILES += $(REGFILE_64X64_LIB) $(FRE_SLICE_VIEWS)/fre_slice_fast.lib
TYP_LIB_FILES += $(REGFILE_64X64_LIB) $(FRE_SLICE_VIEWS)/fre_slice_typ.lib

# floorplan
# The slices set the height and, with seven 10 um channels (six between
# slices and one on the west edge for the APB and scan ports), most of the
# width. The core is the slices' 170.91 um plus two rows, so that no rail lies
# on the die's edge. The slices stand 0.576 um up, on the M4 pitch of their
# pins, so the core takes 634 rows. The centre holds the top's own cells at
# 53%: 11,770 um2 of the scan netlist, less about 300 um2 of AND-OR stages in
# the channels, over 170.91 um is 127 um. Width 8 x 110.16 + 7 x 10 +
# 127.056 = 1078.336 um.
export DIE_AREA = 0 0 1078.336 172.260
export CORE_AREA = 0 0.540 1078.336 171.720
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pauillac_fre/macros.tcl

# Every macro is fixed by macros.tcl, and the macro placer then only checks
# that each fits the core with its halo, which a full-height slice can't.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pauillac_fre/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pauillac_fre/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# scan
export SCAN_CHAINS = core_clk:0,1,2 apb_pclk:3

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)

# clock tree and repair
# Setup at the centre misses by about 600 ps after the tree, and the fixes are
# in the RTL. Until then the top is routed without timing repair after the
# tree (hold repair alone found 11,717 endpoints and would take most of an
# hour), and its timing is read from sign-off.
export SKIP_CTS_FINISH_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTE_ARGS = -congestion_iterations 3 -congestion_report_iter_step 5 -verbose -allow_congestion
