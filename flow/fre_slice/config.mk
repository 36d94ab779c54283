# Slice partition settings

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = fre_slice
export DESIGN_NICKNAME = fre_slice
export VERILOG_FILES = $(SHARED_RTL) $(SLICE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/fre_slice_func.sdc

# macros
export ADDITIONAL_LEFS = $(SRAM_256X64_LEF)
export ADDITIONAL_LIBS = $(SRAM_256X64_LIB)
SLOW_LIB_FILES += $(SRAM_256X64_LIB)
FAST_LIB_FILES += $(SRAM_256X64_LIB)
TYP_LIB_FILES += $(SRAM_256X64_LIB)

# floorplan
# The strip fixes the height. The width puts the scan netlist's cells at 53%
# of the core less the SRAMs: 6,670 um2 over (108.108 x 168.75 - 5,618 um2).
export DIE_AREA = 0 0 110.160 170.910
export CORE_AREA = 1.026 1.080 109.134 169.830
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fre_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/fre_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/fre_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# About 860 pins share the 81 um band, so they take every M4 track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# scan
export SCAN_CHAINS = clk:0,1,2,3

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# M2 and M4 are the only horizontal layers, and the SRAMs block both, so
# global routing counts overflow in the zero-capacity cells over the SRAM
# rows, at their pins and where nets of the channels cross a row. It cannot
# remove that overflow, so the slice goes on to detailed routing with it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# With that overflow, the incremental global route after repair ran over
# 15 minutes without an end, so repair stops at the tree stage (setup
# +0.5 ps, hold +10 ps there) and timing is read from sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
