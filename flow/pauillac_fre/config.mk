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
# the rest: 988.5 - 8 x 90.936 - 70 = 191.01 um of centre.
export DIE_AREA = 0 0 988.500 197.700
export CORE_AREA = 0 0.540 988.500 197.160
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pauillac_fre/macros.tcl

# Every macro is fixed by macros.tcl, and the macro placer then only checks
# that each fits the core with its halo, which a full-height slice can't.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pauillac_fre/pdn.tcl
# Over the slices the M7 straps stop this far short of each pin line.
export POST_PDN_TCL = $(FLOW_DIR)/pauillac_fre/pdn_pin_gaps.tcl
export PDN_PIN_GAP = 1.5
export POST_FLOORPLAN_TCL = $(SCAN_SWAP_TCL)

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pauillac_fre/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# scan
export SCAN_CHAINS = core_clk:0,1,2 apb_pclk:3

# placement
# The egress OR stages and the channel repeaters are placed before global
# placement (strip_buses.tcl) and released after it (strip_release.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pauillac_fre/strip_buses.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pauillac_fre/strip_release.tcl
# Heights of the buses' channel cells (strip_buses.tcl). The egress OR
# stages stand from 1 to 89 um, folded about the egress pin line (45.0 um),
# and the ingress repeaters from 110 to 196 um, clear of the egress band and
# across the ingress pin line (153.0 um). On CUGR's routes of the placed top
# with ideal clocks, the committed heights before (egress 1 to 85 um in bit
# order, ingress repeaters at their pins' height) read -248.4 ps (TNS
# -2,282 ps) with 266 egress and 419 ingress bus nets routed through another
# band; these read -19.7 ps (TNS -492 ps), worst in the sequencer, with 185
# and 142 (runs top-gs0 and top-gs4).
export STRIP_EGRESS_LOW = 1.0
export STRIP_EGRESS_HIGH = 89.0
export STRIP_EGRESS_ORDER = fold
export STRIP_INGRESS_LOW = 110.0
export STRIP_INGRESS_HIGH = 196.0
export PLACE_DENSITY = 0.48
export GPL_ROUTABILITY_DRIVEN = 0

# placement repair
# Placed setup missed by 149.5 ps at SS on the frozen RTL with no repair
# (runs: Frozen outline), so setup is repaired once the placement is sized.
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree and repair
# The slices get a clock trunk of their own, and the top's own tree starts
# after a delay chain that meets the slices' insertion delay, or the slices'
# trunk is delayed when the top's tree is the later one (cts_prepare.tcl,
# cts_finish.tcl).
export CTS_BLOCK_MASTERS = fre_slice
# The blocks' clock trunk runs in the control band (specification: Routing
# bands, 85.0 to 153.7 um), whose M6 the buses use least.
export CTS_BLOCK_TRUNK_Y = 119.4
# Clock gates with more than 40 sinks are cloned for groups of at most 40
# (cts_prepare.tcl), two of the tree builder's sink clusters, so that a gate
# leads its registers by about one buffer.
export CTS_GATE_CLONE_SINKS = 40
# Hold repair may add 6% of the top's instances, as in the slice, where it
# stalled on a few endpoints and went on adding buffers to no effect.
export CTS_HOLD_MAX_BUFFER_PERCENT = 6
# The top's hold is repaired in rounds of one delay cell per failing
# endpoint (hold_batch.tcl). After the tree of run top-r2 that took five
# rounds and about 6 minutes for 4,301 endpoints and 6,411 cells, where
# repair_timing had not finished in 1 h 44 min (run top-t11).
export CTS_HOLD_ROUNDS = 1
# Setup repair after the tree works on the worst fifth of the failing
# endpoints (cts_finish.tcl), as the repair after global routing does. On
# all of them it took 97 minutes and 696 iterations after the tree
# of run top-t9k (460 endpoints, TNS -11,258 to -300 ps, worst slack
# -64.1 ps from the 43rd iteration on), and -max_iterations 300 did not
# stop it at 300 in all, nor -max_iterations 100 at 100 on the repaired
# RTL (run top-h3). There it went from -268.8 to -50.1 ps in its first
# 100 iterations (about 10 minutes), stood at -46.7 to -42.9 ps up to
# iteration 179 at up to 50 s an iteration, and its last phase, 490 Vt
# swaps, then took it to +1.16 ps (67 minutes in all).
export CTS_TNS_END_PERCENT = 20
# The egress collection's centre register takes the far slices' beats after
# half the strip in one cycle. After the tree it missed setup by 155.3 ps,
# while the paths that it launches had 360.7 ps to spare and the paths into
# it 68.0 ps of hold at the fast corner (run top-t2s), so it is clocked about
# 100 ps late (cts_finish.tcl). The drop counts that ride the same chain
# stop in a register beside it, which is clocked late with it.
export CTS_LATE_REGISTERS = u_egress.centre_beat_q* u_egress.centre_drops_q* 100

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

# The flow's repair after global routing routes the nets that it changes by
# FastRoute's incremental route, which has not ended on the top's
# congestion in any run, even for sizing alone (runs: Reset edges, egress
# slots and the pending entries, top-gp1, top-gp2 and top-h3s), and so does
# the top's older repair (grt_repair.tcl, TOP_GRT_REPAIR=1). So the stage
# writes CUGR's routes with a report, and the repair on those routes runs
# after it in steps of its own (grt_eco.tcl, top-grt in flow/Makefile).
export SKIP_INCREMENTAL_REPAIR = 1
TOP_GRT_REPAIR ?= 0
ifeq ($(TOP_GRT_REPAIR),1)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pauillac_fre/grt_repair.tcl
else
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pauillac_fre/grt_report.tcl
endif
export GRT_ECO_SETUP_MARGIN = 10
export GRT_ECO_HOLD_MARGIN = 10
export GRT_TNS_END_PERCENT = 20
export REPAIR_MAX_BUFFER_PERCENT = 4
export GRT_SETUP_MARGIN = 25
export GRT_HOLD_MARGIN = 25
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20

# final report
# The grid's M8 and M9 straps need a resistance for the report's drop
# analysis, which the platform does not give.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pauillac_fre/final_report_rc.tcl
