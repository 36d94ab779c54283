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
# The outline at 53% starting utilization (specification: Floorplan). The
# SRAM rows fix the width: 4 x 16.72 + 2 x 10 um access channels, a 1 um
# keep-out and the 1.026 um boundary on each side, rounded up to the site.
# The 5:1 strip fixes the height, 719 rows.
export DIE_AREA = 0 0 90.936 196.350
export CORE_AREA = 1.026 1.080 89.910 195.210
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fre_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/fre_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/fre_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# The ingress and egress buses stand as M5 pins over the SRAM rows
# (pins.tcl), and about 140 control pins share the band between the rows.
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# scan
export SCAN_CHAINS = clk:0,1,2,3

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)

# clock tree
# With the access channels blocked, hold repair after the tree stalled at
# -7.7 ps on one SRAM write-data pin (TNS -24 ps) and went on adding about a
# buffer an iteration, 1,200 of them to no effect. It had reached the stall
# with about 2,350 buffers, so it may add 6% of the slice's 42,548 instances
# (2,552).
export CTS_HOLD_MAX_BUFFER_PERCENT = 6

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# M2 and M4 are the only horizontal layers, and the SRAMs block both. A net
# that crossed a row would find zero capacity there, so global routing may go
# on with overflow rather than stop; with logic kept out of the rows it has
# none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# With the access channels and side strips blocked, global routing ends with
# no overflow, so the flow repairs the design and timing after it. Without
# that repair the routed slice missed setup by 71 ps and the slew limit at
# 138 pins in sign-off (runs: Frozen outline). Its hold repair stalled there
# at -30.6 ps after about 500 useful buffers, so it may add 2% of the
# instances (bounded_repair.tcl).
# With the margins below the hold repair has more to do than the 988 buffers
# that met its 10 ps margin in run slice-balanced-1, so the bound is 4%.
export REPAIR_MAX_BUFFER_PERCENT = 4

# Sign-off's extraction of the routed wires found setup 14.2 ps and hold
# 15.9 ps worse than the repair after global routing left them, and slews up
# to 15% over the limit that it had met (runs: Balanced clock tree), so that
# repair works to margins beyond those (global_route_margins.tcl).
export GRT_SETUP_MARGIN = 25
export GRT_HOLD_MARGIN = 25
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20
