# ABRAXAS-AQ 1.25 GHz grade limits, from the block implementation specification at an 800 ps core clock
kind = "block"
kit = "asap7"

# About 50,000 placed cells estimated; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM taken at full rate of the 1.25 GHz clock for static drop (2.5 mW x 1250 / 1125, rounded up)
[power]
macro_mw = { fakeram_256x64 = 2.8, fakeram7_128x64 = 2.8, fakeram7_64x256 = 2.8 }

# Crossings and asynchronous inputs within one core period
[timing]
max_delay_ns = 0.800

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# Luma from the adjacent front end, west edge: time outside the block, as at 1.125 GHz
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Results to rate control, east edge: time outside the block, as at 1.125 GHz
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# AHB-Lite and scan on the south edge, and every port in shift: half of its clock's period each way
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: four samples per cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Latency of release 1.1, 18 core cycles, and constant
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_spread_across_runs"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of release 1.1: die 178.740 x 138.510 um
[[goal]]
figure = "die_area_um2"
min = 24757.2
max = 24757.4
