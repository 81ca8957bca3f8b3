# lag_slice: the lookup slice, hardened once and placed eight times.
# Port budgets of the slice follow from the top's and are not locked.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 22,000 cells
cells = 44000

[limits]
# The 2% static drop per rail is shared: 0.6% in the slice, 1.4% at the top
ir_drop_pct = 0.6

[routing]
# The top crosses the slices on M6 and M7
top_layer = "M5"
top_supply_layer = "M5"

[power]
# Macro power for the drop analysis, added to each macro's Liberty power
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 1.5, fakeregfile_32x46 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The outline at RTL freeze, sized for 52% starting utilization
# (86.02 x 123.66 um). The ECO keeps it.
[[goal]]
figure = "die_area_um2"
max = 10640
