# Caribou-MTB hard macro: the specification's limits (ASAP7, 1.0 GHz core clock)
kind = "block"
kit = "asap7"

# Ceiling on synthesised logic cells: twice the 48,000-cell estimate, held at 1.0 times
cells = 96000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the static IR-drop analysis
[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x128 = 2.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Row stream from the trace buffer, across the cluster
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Digest stream to the adjacent DMA
[[timing.port]]
name = ["dig_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in functional mode, on clk
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained rate: one compression every 10 cycles of clk
[[goal]]
figure = "bench_cycles_per_compression"
max = 10.0

# Outline frozen at RTL freeze: 54% starting utilization, 3:2
[[goal]]
figure = "die_area_um2"
min = 46484
max = 46487
