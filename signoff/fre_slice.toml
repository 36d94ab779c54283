include = "signoff/fre_slice.limits.toml"
design = "designs/fre_slice.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fre_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fre_slice/base/6_final.odb"
gds = "build/flow/results/asap7/fre_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc"]

# Port budgets of the slice, derived from the top's period: the broadcast bus
# from the top's launch register and the collection bus to its centre register
# take 600 ps of the 1000 ps, leaving 400 ps inside the slice.
# Scan ports in shift mode first, since they are looser than the rest.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
