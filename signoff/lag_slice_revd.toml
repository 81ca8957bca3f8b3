# Lookup slice, revision D: revision C with spare cells
include = "signoff/lag_slice.limits.toml"
design = "designs/lag_slice_revb.json"

[files]
synth = "build/revc/lag_slice/1_synth.v"
odb = "build/revd/lag_slice/6_final.odb"
gds = "build/revd/lag_slice/6_final.gds"

# Revision D adds spare cells to revision C's routed slice before its fill
[frozen]
start = "build/revc/lag_slice/6_route.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision D is revision C's routed slice with spare cells added in free sites"

# Revision C's goals raised by the spare cells' budget of 1% and by their
# leakage, 24.5 nW at TT as OpenSTA reports it for the 240 spare cells
[[goal]]
figure = "cell_area_um2"
max = 3454

[[goal]]
figure = "power_mw"
max = 35.80003

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Revision C's clock as R28 measured it, within 5 ps: its latency of
# 179.0 ps, skew of 30.0 ps and clock slew of 36.9 ps
[[goal]]
figure = "clock_latency_ns"
min = 0.1740
max = 0.1840

[[goal]]
figure = "clock_skew_ns"
min = 0.0250
max = 0.0350

[[goal]]
figure = "clock_slew_ps"
min = 31.9
max = 41.9

# The top's sequencer ignores the replies of a slice that has committed a
# bucket, so this bench checks the slice's own replies to COMMIT and QUERY
[[extra_bench]]
top = "lag_slice_window_tb"
files = ["build/revb/src/tb/lag_slice_window_tb.sv"]
plusargs = ["+test=window"]
timescale = "1ns/1ps"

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

# Drivers and loads
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The slice's budgets are the top's plus 150 ps for the top's port buffer,
# its M7 route to the slice pin and the clock offset between the levels
[[timing.port]]
name = ["ing_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["egr_*", "cpy_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.70]

# Broadcast and reset come from top registers, replies go to top registers
[[timing.port]]
name = ["bc_*", "rst"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["rp_*"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.70]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
