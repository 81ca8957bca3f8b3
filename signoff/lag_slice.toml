# Lookup slice, hardened once and placed eight times
include = "signoff/lag_slice.limits.toml"
design = "designs/lag_slice.json"

[files]
synth = "build/lag_slice/1_synth.v"
odb = "build/lag_slice/6_final.odb"
gds = "build/lag_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lag_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
