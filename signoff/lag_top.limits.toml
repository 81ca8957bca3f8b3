# lag_top: the destination-resolution block with its eight slices.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 14,000 cells at the top
cells = 28000

[limits]
# The 2% static drop per rail is shared: 0.6% in the slice, 1.4% at the top
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# North edge: ingress descriptors and results
[[timing.port]]
name = ["ing_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# South edge: egress descriptors and copies
[[timing.port]]
name = ["egr_*", "cpy_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.55]

# West edge: AXI4-Lite and its interrupt, on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

# Every other port in functional mode, held to the tightest core-clock budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Sustained throughput per slice, from the workload run of the testbench
[[goal]]
figure = "bench_lookup_rate"
min = 0.99

[[goal]]
figure = "bench_copy_rate"
min = 0.99

# The die at RTL freeze: two rows of four slices with their channels and the
# north and south strips (363.15 x 287.28 um). The ECO keeps it.
[[goal]]
figure = "die_area_um2"
max = 104330
