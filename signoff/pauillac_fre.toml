include = "signoff/pauillac_fre.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/results/asap7/pauillac_fre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pauillac_fre/base/6_final.odb"
gds = "build/flow/results/asap7/pauillac_fre/base/6_final.gds"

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
lef = "build/flow/views/fre_slice/fre_slice.lef"
gds = "build/flow/results/asap7/fre_slice/base/6_final.gds"
lib = { slow = "build/flow/views/fre_slice/fre_slice_slow.lib", typical = "build/flow/views/fre_slice/fre_slice_typ.lib", fast = "build/flow/views/fre_slice/fre_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
