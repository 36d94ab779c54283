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
# The outline at RTL freeze (specification: Outline at RTL freeze): a 5:1
# strip of 988.5 by 197.7 um. The slices (196.35 um) set the height with two
# rows to spare, so that no rail lies on the die's edge; they stand 0.576 um
# up, on the M4 pitch of their pins. Seven 10 um channels (six between slices
# and one on the west edge for the APB and scan ports) and the centre take
# the rest: 988.5 - 8 x 100.93 - 70 = 111.06 um of centre.
export DIE_AREA = 0 0 988.500 197.700
export CORE_AREA = 0 0.540 988.500 197.160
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
# After the tree the top misses setup by 296 ps at 2,243 endpoints (1,900
# registers, 266 clock-gate enables, 77 slice inputs; the worst are the
# sequencer's gate enables, whose gates are clocked about 100 ps before their
# registers) and hold by 176 ps. On the earlier tree
# (the slices balanced by the tree builder) repair ran 15 minutes without
# moving the worst slack from -367 ps, so in this pass the top is routed
# without it, and its timing is read from sign-off (runs: Frozen
# outline). Repair after global routing stays off too: its incremental global
# route is skipped (route_with_overflow.tcl).
export SKIP_CTS_FINISH_REPAIR = 1
# The slices get a clock trunk of their own, and the top's own tree starts
# after a delay chain that meets the slices' insertion delay (cts_prepare.tcl,
# cts_finish.tcl).
export CTS_BLOCK_MASTERS = fre_slice
# Hold repair may add 6% of the top's instances, as in the slice, where it
# stalled on a few endpoints and went on adding buffers to no effect.
export CTS_HOLD_MAX_BUFFER_PERCENT = 6
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_SKIP_INCREMENTAL = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/pauillac_fre/fastroute.tcl
# FastRoute counts half of M6's tracks over the slices (2.72 million of 5.36
# million track-gcells in the top; the slice routed alone to M7 keeps all of
# M6, and its M5 over the SRAMs loses half the same way), so it saw the 1,707
# nets that cross the slice next to the centre as 412,103 overflow on the
# frozen RTL's placement and spilled them onto M2 and M4 over the slices.
# CUGR on the same placement left 14,375 nets over capacity (runs: Frozen
# outline), so the top's global route uses CUGR.
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose -allow_congestion

# With the frozen RTL's placement CUGR still leaves 20,751 nets over capacity
# (its worst cell at the centre's north-west corner), and the first detailed
# routing pass alone was on course for about two hours on 8 threads (runs:
# Frozen outline). In this pass the top's detailed route stops after the
# router's iterations 0 and 1 (-droute_end_iter 1) and the top goes on to
# its GDS with the violations that remain, so that it has a final database
# and a sign-off run at all; the violations stand in the pending table.
export DETAILED_ROUTE_END_ITERATION = 1

# final report
# The grid's M8 and M9 straps need a resistance for the report's drop
# analysis, which the platform does not give.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pauillac_fre/final_report_rc.tcl
