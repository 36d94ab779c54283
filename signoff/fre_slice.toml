include = "signoff/fre_slice.limits.toml"
design = "designs/fre_slice.json"
patience = 4

# The flow's work folder; -D flow=FOLDER judges a build made in another
# (make -f flow/Makefile FLOW_WORK=FOLDER).
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/fre_slice/base/1_2_yosys.v"
odb = "$flow/results/asap7/fre_slice/base/6_final.odb"
gds = "$flow/results/asap7/fre_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc"]

# Port budgets of the slice, derived from the top's period: the broadcast bus
# from the top's launch register and the collection bus to its centre register
# take 600 ps of the 1000 ps, leaving 400 ps inside the slice. Inputs change no
# earlier than 100 ps after the clock, which the top's hold repair at the
# slice pins holds.
# Scan ports in shift mode first, since they are looser than the rest.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.1, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the top's register file, which the bench instantiates around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The slice's own bench drives its ports directly, to see what the top's
# bench can't: the drop count on a context's last beat (eg_user bits 47:40),
# which stops at the top's centre register.
[[extra_bench]]
top = "fre_slice_tb"
files = ["tb/fre_slice_tb.sv"]
plusargs = ["+test=drops"]
timescale = "1ns/1ps"

# SRAM power for static IR
# The specification gives 3 mW at full access rate and 0.1 mW disabled, so a
# bank draws 0.1 + 2.9 x duty mW. The busiest bank's enable duty in the
# workload run is 3.51% (scripts/power/sram_duty.sh), which gives 0.20 mW,
# used for all eight.
[power]
macro_mw.fakeram_256x64 = 0.20

# Ports that the slice's logic does not read or drive (structure)
[[allow]]
what = "unread_input"
names = ["ing_user[32]", "ing_user[33]", "ing_user[34]", "ing_user[35]", "ing_user[36]", "ing_user[37]", "ing_user[38]", "ing_user[39]", "ing_user[40]", "ing_user[41]", "ing_user[42]", "ing_user[43]", "ing_user[44]", "ing_user[45]", "ing_user[46]", "ing_user[47]"]
reason = "the ingress bus carries the whole frag_tuser, whose sequence number (47:32) a slice does not use: it orders by the pending entry on ing_entry and reads only the flow hash and the tunnel identifier (Interface, Fragment stream in)"

[[allow]]
what = "unread_input"
names = ["rb_wdata[1]", "rb_wdata[2]", "rb_wdata[3]", "rb_wdata[4]", "rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "the slice's only writable register bit is the BIST start, rb_wdata[0]; the other write-data bits reach no register"

[[allow]]
what = "unread_input"
names = ["slice_id"]
reason = "the top decodes each slice's register select (rb_sel), so no logic of the slice reads its number"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no logic of the RTL reads test_mode: scan_en alone switches the scan flops and the clock gates' test enables (a weakness of the scan interface, listed in the specification, Interface, Scan)"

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
