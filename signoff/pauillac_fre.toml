include = ["signoff/pauillac_fre.limits.toml", "signoff/pauillac_fre.bumps.toml"]
design = "design.json"
patience = 8

# The flow's work folder; -D flow=FOLDER judges a build made in another
# (make -f flow/Makefile FLOW_WORK=FOLDER).
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/pauillac_fre/base/1_2_yosys.v"
odb = "$flow/results/asap7/pauillac_fre/base/6_final.odb"
gds = "$flow/results/asap7/pauillac_fre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pauillac_fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pauillac_fre_shift.sdc"]

# Scan ports carry no data in functional mode, where scan_en is low; the SDC
# gives them a nominal 100 ps so that each chain's first scan input is timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fre_slice"
lef = "$flow/views/fre_slice/fre_slice.lef"
gds = "$flow/results/asap7/fre_slice/base/6_final.gds"
lib = { slow = "$flow/views/fre_slice/fre_slice_slow.lib", typical = "$flow/views/fre_slice/fre_slice_typ.lib", fast = "$flow/views/fre_slice/fre_slice_fast.lib" }

# register file power for static IR
# The specification gives 3 mW at full access rate and 0.1 mW disabled, so a
# macro draws 0.1 + 2.9 x duty mW. The register file's enable duty in the
# workload run is 4.22% (scripts/power/sram_duty.sh), which gives 0.22 mW.
[power]
macro_mw.fakeregfile_64x64 = 0.22

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "fre_mbist"
text = ["if (read_data[bank] != {64{expect_q}}) begin"]
reason = "a March C- mismatch needs a defective bank; the bank model has none, and the test owns every bank port while it runs"

[[coverage.exclude]]
module = "slice_holes"
text = ["timeout_q <= (cfg_timeout == '0) ? 16'd1 : cfg_timeout;"]
reason = "the register block turns a TIMEOUT of 0 into 1, so cfg_timeout never reaches a slice as 0"

[[coverage.exclude]]
module = "slice_holes"
text = ["default: state_next = state_next;"]
reason = "a read job ends only while its context is complete, expired or returning pieces, and nothing but the end of the job leaves those states"

[[coverage.exclude]]
module = "slice_read"
text = ["if (job_count_q != '0) begin"]
reason = "the planner's clock gate opens in P_IDLE only while a job waits, or with scan_en, which is 0 in functional mode"

[[coverage.exclude]]
module = "slice_read"
text = ["default: begin"]
reason = "the plan state has six codes in three bits, and no input leads to the other two"

[[coverage.exclude]]
module = "fre_regs"
text = ["if (req_sync) begin"]
reason = "the responder's clock gate opens in IDLE only with a request, or with scan_en, which is 0 in functional mode"

# Ports that the specification leaves unread or constant
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1:0 are ignored: every register is a 32-bit word (Interface, APB3)"

[[allow]]
what = "unread_input"
names = ["desc_data[62]"]
reason = "descriptor bit 62 is ignored on input; on release the sequencer sets it itself (Interface, Descriptors in and release out)"

[[allow]]
what = "constant_output"
names = ["dgram_tuser[40]", "dgram_tuser[41]", "dgram_tuser[42]", "dgram_tuser[43]", "dgram_tuser[44]", "dgram_tuser[45]", "dgram_tuser[46]", "dgram_tuser[47]"]
reason = "dgram_tuser bits 47:40 are zero on every beat (Interface, Datagram stream out)"

# Clock-domain crossings between apb_pclk and core_clk, and the resets
# (Interface, Clocks and resets; Interface, APB3)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req", "u_regs.xfer_ack"]
reason = "the request from the APB slave to the register block and its acknowledge, a four-phase handshake; each level crosses through a two-stage synchroniser (fre_sync), and apb_pready stays 0 while the access crosses"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_write", "u_apb.xfer_wdata", "u_apb.xfer_addr"]
reason = "held in the APB domain from the request until its acknowledge returns; the register block takes them when its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata", "u_regs.xfer_error"]
reason = "held in the core domain while the acknowledge is high; the APB slave takes them when its synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "the APB reset is asserted at once and released through a two-stage reset synchroniser in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is asserted at once and released through a two-stage reset synchroniser for each reset tree (fre_reset_sync with one copy per tree, each copy with both stages of its own)"
