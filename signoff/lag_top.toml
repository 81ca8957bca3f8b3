# Destination-resolution block with its eight slices
include = "signoff/lag_top.limits.toml"
design = "designs/lag_top.json"

# axi_clk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lag_top/1_synth.v"
odb = "build/lag_top/6_final.odb"
gds = "build/lag_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lag_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_top_shift.sdc"]

# Early abstract of the placed slice until its routed views exist
[[macro]]
name = "lag_slice"
lef = "build/lag_top/abstract/lag_slice.lef"
lib = { slow = "build/lag_top/abstract/lag_slice_SS.lib", typical = "build/lag_top/abstract/lag_slice_TT.lib", fast = "build/lag_top/abstract/lag_slice_FF.lib" }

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
