include = "signoff/fre_slice.limits.toml"
design = "designs/fre_slice.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fre_slice/base/1_synth.v"
odb = "build/flow/results/asap7/fre_slice/base/6_final.odb"
gds = "build/flow/results/asap7/fre_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc"]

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
