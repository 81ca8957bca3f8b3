# Destination-resolution block, revision F: the link and AXI reset mends in a new layout of the top
include = "signoff/lag_top.limits.toml"
design = "designs/lag_top_revf.json"

# axi_clk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

# The routed slice's views. CI gives the early abstract of revision A's
# placed slice instead (-D slice_views=build/lag_top/abstract).
[vars]
slice_views = "build/revd/lag_slice/views"

[files]
synth = "build/revf/lag_top_base/1_synth.v"
odb = "build/revf/lag_top/final.odb"
gds = "build/revf/lag_top/final.gds"

# The chip places revision F where revisions C to E stood. Revision E keeps
# revision D's pins and outline, and revision D revision C's.
[frozen]
start = "build/revc/lag_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision F is a new layout of the top behind the pins of revisions C to E"

# No fewer mutants caught than revision B's top
[[goal]]
figure = "mutants_percent"
min = 90.0

[[goal]]
figure = "control_mutants_percent"
min = 85.0

# Revision D's goals, with the same spare cells
[[goal]]
figure = "cell_area_um2"
max = 3535

[[goal]]
figure = "power_mw"
max = 292.50023

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/lag_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_top_shift.sdc"]

[[macro]]
name = "lag_slice"
lef = "$slice_views/lag_slice.lef"
gds = "build/revd/lag_slice/6_final.gds"
report = "build/signoff/lag_slice_revd/report.json"
lib = { slow = "$slice_views/lag_slice_SS.lib", typical = "$slice_views/lag_slice_TT.lib", fast = "$slice_views/lag_slice_FF.lib" }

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bit is 0 (interface specification, section Register map)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register is written whole, and the write strobes are ignored (interface specification, section Register map)"


# Supply feed points: a 16 um bump of each net every 30 um or so on its M9
# straps, fed at three points across the pad. Written by
# scripts/power_sources.tcl from the top's power grid.
[power]
sources.VDD = [
  ["M9", 20.496, 10.912],
  ["M9", 20.496, 16.912],
  ["M9", 20.496, 22.912],
  ["M9", 20.496, 42.594],
  ["M9", 20.496, 48.594],
  ["M9", 20.496, 54.594],
  ["M9", 20.496, 74.276],
  ["M9", 20.496, 80.276],
  ["M9", 20.496, 86.276],
  ["M9", 20.496, 105.958],
  ["M9", 20.496, 111.958],
  ["M9", 20.496, 117.958],
  ["M9", 20.496, 137.640],
  ["M9", 20.496, 143.640],
  ["M9", 20.496, 149.640],
  ["M9", 20.496, 169.322],
  ["M9", 20.496, 175.322],
  ["M9", 20.496, 181.322],
  ["M9", 20.496, 201.004],
  ["M9", 20.496, 207.004],
  ["M9", 20.496, 213.004],
  ["M9", 20.496, 232.686],
  ["M9", 20.496, 238.686],
  ["M9", 20.496, 244.686],
  ["M9", 20.496, 264.368],
  ["M9", 20.496, 270.368],
  ["M9", 20.496, 276.368],
  ["M9", 52.896, 10.912],
  ["M9", 52.896, 16.912],
  ["M9", 52.896, 22.912],
  ["M9", 52.896, 42.594],
  ["M9", 52.896, 48.594],
  ["M9", 52.896, 54.594],
  ["M9", 52.896, 74.276],
  ["M9", 52.896, 80.276],
  ["M9", 52.896, 86.276],
  ["M9", 52.896, 105.958],
  ["M9", 52.896, 111.958],
  ["M9", 52.896, 117.958],
  ["M9", 52.896, 137.640],
  ["M9", 52.896, 143.640],
  ["M9", 52.896, 149.640],
  ["M9", 52.896, 169.322],
  ["M9", 52.896, 175.322],
  ["M9", 52.896, 181.322],
  ["M9", 52.896, 201.004],
  ["M9", 52.896, 207.004],
  ["M9", 52.896, 213.004],
  ["M9", 52.896, 232.686],
  ["M9", 52.896, 238.686],
  ["M9", 52.896, 244.686],
  ["M9", 52.896, 264.368],
  ["M9", 52.896, 270.368],
  ["M9", 52.896, 276.368],
  ["M9", 85.296, 10.912],
  ["M9", 85.296, 16.912],
  ["M9", 85.296, 22.912],
  ["M9", 85.296, 42.594],
  ["M9", 85.296, 48.594],
  ["M9", 85.296, 54.594],
  ["M9", 85.296, 74.276],
  ["M9", 85.296, 80.276],
  ["M9", 85.296, 86.276],
  ["M9", 85.296, 105.958],
  ["M9", 85.296, 111.958],
  ["M9", 85.296, 117.958],
  ["M9", 85.296, 137.640],
  ["M9", 85.296, 143.640],
  ["M9", 85.296, 149.640],
  ["M9", 85.296, 169.322],
  ["M9", 85.296, 175.322],
  ["M9", 85.296, 181.322],
  ["M9", 85.296, 201.004],
  ["M9", 85.296, 207.004],
  ["M9", 85.296, 213.004],
  ["M9", 85.296, 232.686],
  ["M9", 85.296, 238.686],
  ["M9", 85.296, 244.686],
  ["M9", 85.296, 264.368],
  ["M9", 85.296, 270.368],
  ["M9", 85.296, 276.368],
  ["M9", 117.696, 10.912],
  ["M9", 117.696, 16.912],
  ["M9", 117.696, 22.912],
  ["M9", 117.696, 42.594],
  ["M9", 117.696, 48.594],
  ["M9", 117.696, 54.594],
  ["M9", 117.696, 74.276],
  ["M9", 117.696, 80.276],
  ["M9", 117.696, 86.276],
  ["M9", 117.696, 105.958],
  ["M9", 117.696, 111.958],
  ["M9", 117.696, 117.958],
  ["M9", 117.696, 137.640],
  ["M9", 117.696, 143.640],
  ["M9", 117.696, 149.640],
  ["M9", 117.696, 169.322],
  ["M9", 117.696, 175.322],
  ["M9", 117.696, 181.322],
  ["M9", 117.696, 201.004],
  ["M9", 117.696, 207.004],
  ["M9", 117.696, 213.004],
  ["M9", 117.696, 232.686],
  ["M9", 117.696, 238.686],
  ["M9", 117.696, 244.686],
  ["M9", 117.696, 264.368],
  ["M9", 117.696, 270.368],
  ["M9", 117.696, 276.368],
  ["M9", 150.096, 10.912],
  ["M9", 150.096, 16.912],
  ["M9", 150.096, 22.912],
  ["M9", 150.096, 42.594],
  ["M9", 150.096, 48.594],
  ["M9", 150.096, 54.594],
  ["M9", 150.096, 74.276],
  ["M9", 150.096, 80.276],
  ["M9", 150.096, 86.276],
  ["M9", 150.096, 105.958],
  ["M9", 150.096, 111.958],
  ["M9", 150.096, 117.958],
  ["M9", 150.096, 137.640],
  ["M9", 150.096, 143.640],
  ["M9", 150.096, 149.640],
  ["M9", 150.096, 169.322],
  ["M9", 150.096, 175.322],
  ["M9", 150.096, 181.322],
  ["M9", 150.096, 201.004],
  ["M9", 150.096, 207.004],
  ["M9", 150.096, 213.004],
  ["M9", 150.096, 232.686],
  ["M9", 150.096, 238.686],
  ["M9", 150.096, 244.686],
  ["M9", 150.096, 264.368],
  ["M9", 150.096, 270.368],
  ["M9", 150.096, 276.368],
  ["M9", 182.496, 10.912],
  ["M9", 182.496, 16.912],
  ["M9", 182.496, 22.912],
  ["M9", 182.496, 42.594],
  ["M9", 182.496, 48.594],
  ["M9", 182.496, 54.594],
  ["M9", 182.496, 74.276],
  ["M9", 182.496, 80.276],
  ["M9", 182.496, 86.276],
  ["M9", 182.496, 105.958],
  ["M9", 182.496, 111.958],
  ["M9", 182.496, 117.958],
  ["M9", 182.496, 137.640],
  ["M9", 182.496, 143.640],
  ["M9", 182.496, 149.640],
  ["M9", 182.496, 169.322],
  ["M9", 182.496, 175.322],
  ["M9", 182.496, 181.322],
  ["M9", 182.496, 201.004],
  ["M9", 182.496, 207.004],
  ["M9", 182.496, 213.004],
  ["M9", 182.496, 232.686],
  ["M9", 182.496, 238.686],
  ["M9", 182.496, 244.686],
  ["M9", 182.496, 264.368],
  ["M9", 182.496, 270.368],
  ["M9", 182.496, 276.368],
  ["M9", 214.896, 10.912],
  ["M9", 214.896, 16.912],
  ["M9", 214.896, 22.912],
  ["M9", 214.896, 42.594],
  ["M9", 214.896, 48.594],
  ["M9", 214.896, 54.594],
  ["M9", 214.896, 74.276],
  ["M9", 214.896, 80.276],
  ["M9", 214.896, 86.276],
  ["M9", 214.896, 105.958],
  ["M9", 214.896, 111.958],
  ["M9", 214.896, 117.958],
  ["M9", 214.896, 137.640],
  ["M9", 214.896, 143.640],
  ["M9", 214.896, 149.640],
  ["M9", 214.896, 169.322],
  ["M9", 214.896, 175.322],
  ["M9", 214.896, 181.322],
  ["M9", 214.896, 201.004],
  ["M9", 214.896, 207.004],
  ["M9", 214.896, 213.004],
  ["M9", 214.896, 232.686],
  ["M9", 214.896, 238.686],
  ["M9", 214.896, 244.686],
  ["M9", 214.896, 264.368],
  ["M9", 214.896, 270.368],
  ["M9", 214.896, 276.368],
  ["M9", 247.296, 10.912],
  ["M9", 247.296, 16.912],
  ["M9", 247.296, 22.912],
  ["M9", 247.296, 42.594],
  ["M9", 247.296, 48.594],
  ["M9", 247.296, 54.594],
  ["M9", 247.296, 74.276],
  ["M9", 247.296, 80.276],
  ["M9", 247.296, 86.276],
  ["M9", 247.296, 105.958],
  ["M9", 247.296, 111.958],
  ["M9", 247.296, 117.958],
  ["M9", 247.296, 137.640],
  ["M9", 247.296, 143.640],
  ["M9", 247.296, 149.640],
  ["M9", 247.296, 169.322],
  ["M9", 247.296, 175.322],
  ["M9", 247.296, 181.322],
  ["M9", 247.296, 201.004],
  ["M9", 247.296, 207.004],
  ["M9", 247.296, 213.004],
  ["M9", 247.296, 232.686],
  ["M9", 247.296, 238.686],
  ["M9", 247.296, 244.686],
  ["M9", 247.296, 264.368],
  ["M9", 247.296, 270.368],
  ["M9", 247.296, 276.368],
  ["M9", 279.696, 10.912],
  ["M9", 279.696, 16.912],
  ["M9", 279.696, 22.912],
  ["M9", 279.696, 42.594],
  ["M9", 279.696, 48.594],
  ["M9", 279.696, 54.594],
  ["M9", 279.696, 74.276],
  ["M9", 279.696, 80.276],
  ["M9", 279.696, 86.276],
  ["M9", 279.696, 105.958],
  ["M9", 279.696, 111.958],
  ["M9", 279.696, 117.958],
  ["M9", 279.696, 137.640],
  ["M9", 279.696, 143.640],
  ["M9", 279.696, 149.640],
  ["M9", 279.696, 169.322],
  ["M9", 279.696, 175.322],
  ["M9", 279.696, 181.322],
  ["M9", 279.696, 201.004],
  ["M9", 279.696, 207.004],
  ["M9", 279.696, 213.004],
  ["M9", 279.696, 232.686],
  ["M9", 279.696, 238.686],
  ["M9", 279.696, 244.686],
  ["M9", 279.696, 264.368],
  ["M9", 279.696, 270.368],
  ["M9", 279.696, 276.368],
  ["M9", 312.096, 10.912],
  ["M9", 312.096, 16.912],
  ["M9", 312.096, 22.912],
  ["M9", 312.096, 42.594],
  ["M9", 312.096, 48.594],
  ["M9", 312.096, 54.594],
  ["M9", 312.096, 74.276],
  ["M9", 312.096, 80.276],
  ["M9", 312.096, 86.276],
  ["M9", 312.096, 105.958],
  ["M9", 312.096, 111.958],
  ["M9", 312.096, 117.958],
  ["M9", 312.096, 137.640],
  ["M9", 312.096, 143.640],
  ["M9", 312.096, 149.640],
  ["M9", 312.096, 169.322],
  ["M9", 312.096, 175.322],
  ["M9", 312.096, 181.322],
  ["M9", 312.096, 201.004],
  ["M9", 312.096, 207.004],
  ["M9", 312.096, 213.004],
  ["M9", 312.096, 232.686],
  ["M9", 312.096, 238.686],
  ["M9", 312.096, 244.686],
  ["M9", 312.096, 264.368],
  ["M9", 312.096, 270.368],
  ["M9", 312.096, 276.368],
  ["M9", 344.496, 10.912],
  ["M9", 344.496, 16.912],
  ["M9", 344.496, 22.912],
  ["M9", 344.496, 42.594],
  ["M9", 344.496, 48.594],
  ["M9", 344.496, 54.594],
  ["M9", 344.496, 74.276],
  ["M9", 344.496, 80.276],
  ["M9", 344.496, 86.276],
  ["M9", 344.496, 105.958],
  ["M9", 344.496, 111.958],
  ["M9", 344.496, 117.958],
  ["M9", 344.496, 137.640],
  ["M9", 344.496, 143.640],
  ["M9", 344.496, 149.640],
  ["M9", 344.496, 169.322],
  ["M9", 344.496, 175.322],
  ["M9", 344.496, 181.322],
  ["M9", 344.496, 201.004],
  ["M9", 344.496, 207.004],
  ["M9", 344.496, 213.004],
  ["M9", 344.496, 232.686],
  ["M9", 344.496, 238.686],
  ["M9", 344.496, 244.686],
  ["M9", 344.496, 264.368],
  ["M9", 344.496, 270.368],
  ["M9", 344.496, 276.368],
]
sources.VSS = [
  ["M9", 17.496, 10.912],
  ["M9", 17.496, 16.912],
  ["M9", 17.496, 22.912],
  ["M9", 17.496, 42.594],
  ["M9", 17.496, 48.594],
  ["M9", 17.496, 54.594],
  ["M9", 17.496, 74.276],
  ["M9", 17.496, 80.276],
  ["M9", 17.496, 86.276],
  ["M9", 17.496, 105.958],
  ["M9", 17.496, 111.958],
  ["M9", 17.496, 117.958],
  ["M9", 17.496, 137.640],
  ["M9", 17.496, 143.640],
  ["M9", 17.496, 149.640],
  ["M9", 17.496, 169.322],
  ["M9", 17.496, 175.322],
  ["M9", 17.496, 181.322],
  ["M9", 17.496, 201.004],
  ["M9", 17.496, 207.004],
  ["M9", 17.496, 213.004],
  ["M9", 17.496, 232.686],
  ["M9", 17.496, 238.686],
  ["M9", 17.496, 244.686],
  ["M9", 17.496, 264.368],
  ["M9", 17.496, 270.368],
  ["M9", 17.496, 276.368],
  ["M9", 49.896, 10.912],
  ["M9", 49.896, 16.912],
  ["M9", 49.896, 22.912],
  ["M9", 49.896, 42.594],
  ["M9", 49.896, 48.594],
  ["M9", 49.896, 54.594],
  ["M9", 49.896, 74.276],
  ["M9", 49.896, 80.276],
  ["M9", 49.896, 86.276],
  ["M9", 49.896, 105.958],
  ["M9", 49.896, 111.958],
  ["M9", 49.896, 117.958],
  ["M9", 49.896, 137.640],
  ["M9", 49.896, 143.640],
  ["M9", 49.896, 149.640],
  ["M9", 49.896, 169.322],
  ["M9", 49.896, 175.322],
  ["M9", 49.896, 181.322],
  ["M9", 49.896, 201.004],
  ["M9", 49.896, 207.004],
  ["M9", 49.896, 213.004],
  ["M9", 49.896, 232.686],
  ["M9", 49.896, 238.686],
  ["M9", 49.896, 244.686],
  ["M9", 49.896, 264.368],
  ["M9", 49.896, 270.368],
  ["M9", 49.896, 276.368],
  ["M9", 82.296, 10.912],
  ["M9", 82.296, 16.912],
  ["M9", 82.296, 22.912],
  ["M9", 82.296, 42.594],
  ["M9", 82.296, 48.594],
  ["M9", 82.296, 54.594],
  ["M9", 82.296, 74.276],
  ["M9", 82.296, 80.276],
  ["M9", 82.296, 86.276],
  ["M9", 82.296, 105.958],
  ["M9", 82.296, 111.958],
  ["M9", 82.296, 117.958],
  ["M9", 82.296, 137.640],
  ["M9", 82.296, 143.640],
  ["M9", 82.296, 149.640],
  ["M9", 82.296, 169.322],
  ["M9", 82.296, 175.322],
  ["M9", 82.296, 181.322],
  ["M9", 82.296, 201.004],
  ["M9", 82.296, 207.004],
  ["M9", 82.296, 213.004],
  ["M9", 82.296, 232.686],
  ["M9", 82.296, 238.686],
  ["M9", 82.296, 244.686],
  ["M9", 82.296, 264.368],
  ["M9", 82.296, 270.368],
  ["M9", 82.296, 276.368],
  ["M9", 114.696, 10.912],
  ["M9", 114.696, 16.912],
  ["M9", 114.696, 22.912],
  ["M9", 114.696, 42.594],
  ["M9", 114.696, 48.594],
  ["M9", 114.696, 54.594],
  ["M9", 114.696, 74.276],
  ["M9", 114.696, 80.276],
  ["M9", 114.696, 86.276],
  ["M9", 114.696, 105.958],
  ["M9", 114.696, 111.958],
  ["M9", 114.696, 117.958],
  ["M9", 114.696, 137.640],
  ["M9", 114.696, 143.640],
  ["M9", 114.696, 149.640],
  ["M9", 114.696, 169.322],
  ["M9", 114.696, 175.322],
  ["M9", 114.696, 181.322],
  ["M9", 114.696, 201.004],
  ["M9", 114.696, 207.004],
  ["M9", 114.696, 213.004],
  ["M9", 114.696, 232.686],
  ["M9", 114.696, 238.686],
  ["M9", 114.696, 244.686],
  ["M9", 114.696, 264.368],
  ["M9", 114.696, 270.368],
  ["M9", 114.696, 276.368],
  ["M9", 147.096, 10.912],
  ["M9", 147.096, 16.912],
  ["M9", 147.096, 22.912],
  ["M9", 147.096, 42.594],
  ["M9", 147.096, 48.594],
  ["M9", 147.096, 54.594],
  ["M9", 147.096, 74.276],
  ["M9", 147.096, 80.276],
  ["M9", 147.096, 86.276],
  ["M9", 147.096, 105.958],
  ["M9", 147.096, 111.958],
  ["M9", 147.096, 117.958],
  ["M9", 147.096, 137.640],
  ["M9", 147.096, 143.640],
  ["M9", 147.096, 149.640],
  ["M9", 147.096, 169.322],
  ["M9", 147.096, 175.322],
  ["M9", 147.096, 181.322],
  ["M9", 147.096, 201.004],
  ["M9", 147.096, 207.004],
  ["M9", 147.096, 213.004],
  ["M9", 147.096, 232.686],
  ["M9", 147.096, 238.686],
  ["M9", 147.096, 244.686],
  ["M9", 147.096, 264.368],
  ["M9", 147.096, 270.368],
  ["M9", 147.096, 276.368],
  ["M9", 179.496, 10.912],
  ["M9", 179.496, 16.912],
  ["M9", 179.496, 22.912],
  ["M9", 179.496, 42.594],
  ["M9", 179.496, 48.594],
  ["M9", 179.496, 54.594],
  ["M9", 179.496, 74.276],
  ["M9", 179.496, 80.276],
  ["M9", 179.496, 86.276],
  ["M9", 179.496, 105.958],
  ["M9", 179.496, 111.958],
  ["M9", 179.496, 117.958],
  ["M9", 179.496, 137.640],
  ["M9", 179.496, 143.640],
  ["M9", 179.496, 149.640],
  ["M9", 179.496, 169.322],
  ["M9", 179.496, 175.322],
  ["M9", 179.496, 181.322],
  ["M9", 179.496, 201.004],
  ["M9", 179.496, 207.004],
  ["M9", 179.496, 213.004],
  ["M9", 179.496, 232.686],
  ["M9", 179.496, 238.686],
  ["M9", 179.496, 244.686],
  ["M9", 179.496, 264.368],
  ["M9", 179.496, 270.368],
  ["M9", 179.496, 276.368],
  ["M9", 211.896, 10.912],
  ["M9", 211.896, 16.912],
  ["M9", 211.896, 22.912],
  ["M9", 211.896, 42.594],
  ["M9", 211.896, 48.594],
  ["M9", 211.896, 54.594],
  ["M9", 211.896, 74.276],
  ["M9", 211.896, 80.276],
  ["M9", 211.896, 86.276],
  ["M9", 211.896, 105.958],
  ["M9", 211.896, 111.958],
  ["M9", 211.896, 117.958],
  ["M9", 211.896, 137.640],
  ["M9", 211.896, 143.640],
  ["M9", 211.896, 149.640],
  ["M9", 211.896, 169.322],
  ["M9", 211.896, 175.322],
  ["M9", 211.896, 181.322],
  ["M9", 211.896, 201.004],
  ["M9", 211.896, 207.004],
  ["M9", 211.896, 213.004],
  ["M9", 211.896, 232.686],
  ["M9", 211.896, 238.686],
  ["M9", 211.896, 244.686],
  ["M9", 211.896, 264.368],
  ["M9", 211.896, 270.368],
  ["M9", 211.896, 276.368],
  ["M9", 244.296, 10.912],
  ["M9", 244.296, 16.912],
  ["M9", 244.296, 22.912],
  ["M9", 244.296, 42.594],
  ["M9", 244.296, 48.594],
  ["M9", 244.296, 54.594],
  ["M9", 244.296, 74.276],
  ["M9", 244.296, 80.276],
  ["M9", 244.296, 86.276],
  ["M9", 244.296, 105.958],
  ["M9", 244.296, 111.958],
  ["M9", 244.296, 117.958],
  ["M9", 244.296, 137.640],
  ["M9", 244.296, 143.640],
  ["M9", 244.296, 149.640],
  ["M9", 244.296, 169.322],
  ["M9", 244.296, 175.322],
  ["M9", 244.296, 181.322],
  ["M9", 244.296, 201.004],
  ["M9", 244.296, 207.004],
  ["M9", 244.296, 213.004],
  ["M9", 244.296, 232.686],
  ["M9", 244.296, 238.686],
  ["M9", 244.296, 244.686],
  ["M9", 244.296, 264.368],
  ["M9", 244.296, 270.368],
  ["M9", 244.296, 276.368],
  ["M9", 276.696, 10.912],
  ["M9", 276.696, 16.912],
  ["M9", 276.696, 22.912],
  ["M9", 276.696, 42.594],
  ["M9", 276.696, 48.594],
  ["M9", 276.696, 54.594],
  ["M9", 276.696, 74.276],
  ["M9", 276.696, 80.276],
  ["M9", 276.696, 86.276],
  ["M9", 276.696, 105.958],
  ["M9", 276.696, 111.958],
  ["M9", 276.696, 117.958],
  ["M9", 276.696, 137.640],
  ["M9", 276.696, 143.640],
  ["M9", 276.696, 149.640],
  ["M9", 276.696, 169.322],
  ["M9", 276.696, 175.322],
  ["M9", 276.696, 181.322],
  ["M9", 276.696, 201.004],
  ["M9", 276.696, 207.004],
  ["M9", 276.696, 213.004],
  ["M9", 276.696, 232.686],
  ["M9", 276.696, 238.686],
  ["M9", 276.696, 244.686],
  ["M9", 276.696, 264.368],
  ["M9", 276.696, 270.368],
  ["M9", 276.696, 276.368],
  ["M9", 309.096, 10.912],
  ["M9", 309.096, 16.912],
  ["M9", 309.096, 22.912],
  ["M9", 309.096, 42.594],
  ["M9", 309.096, 48.594],
  ["M9", 309.096, 54.594],
  ["M9", 309.096, 74.276],
  ["M9", 309.096, 80.276],
  ["M9", 309.096, 86.276],
  ["M9", 309.096, 105.958],
  ["M9", 309.096, 111.958],
  ["M9", 309.096, 117.958],
  ["M9", 309.096, 137.640],
  ["M9", 309.096, 143.640],
  ["M9", 309.096, 149.640],
  ["M9", 309.096, 169.322],
  ["M9", 309.096, 175.322],
  ["M9", 309.096, 181.322],
  ["M9", 309.096, 201.004],
  ["M9", 309.096, 207.004],
  ["M9", 309.096, 213.004],
  ["M9", 309.096, 232.686],
  ["M9", 309.096, 238.686],
  ["M9", 309.096, 244.686],
  ["M9", 309.096, 264.368],
  ["M9", 309.096, 270.368],
  ["M9", 309.096, 276.368],
  ["M9", 341.496, 10.912],
  ["M9", 341.496, 16.912],
  ["M9", 341.496, 22.912],
  ["M9", 341.496, 42.594],
  ["M9", 341.496, 48.594],
  ["M9", 341.496, 54.594],
  ["M9", 341.496, 74.276],
  ["M9", 341.496, 80.276],
  ["M9", 341.496, 86.276],
  ["M9", 341.496, 105.958],
  ["M9", 341.496, 111.958],
  ["M9", 341.496, 117.958],
  ["M9", 341.496, 137.640],
  ["M9", 341.496, 143.640],
  ["M9", 341.496, 149.640],
  ["M9", 341.496, 169.322],
  ["M9", 341.496, 175.322],
  ["M9", 341.496, 181.322],
  ["M9", 341.496, 201.004],
  ["M9", 341.496, 207.004],
  ["M9", 341.496, 213.004],
  ["M9", 341.496, 232.686],
  ["M9", 341.496, 238.686],
  ["M9", 341.496, 244.686],
  ["M9", 341.496, 264.368],
  ["M9", 341.496, 270.368],
  ["M9", 341.496, 276.368],
]
