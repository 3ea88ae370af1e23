# ABRAXAS-AQ LP limits: the block implementation specification's limits as release 1.1, and the power recovery goal
kind = "block"
kit = "asap7"

# About 50,000 placed cells estimated; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM taken at full rate for static drop
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_128x64 = 2.5, fakeram7_64x256 = 2.5 }

# Crossings and asynchronous inputs within one core period
[timing]
max_delay_ns = 0.889

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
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

# Luma from the adjacent front end, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Results to rate control, east edge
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

# Latency at most 24 core cycles, and constant
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_spread_across_runs"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: core 174.420 x 134.190 um at 1.3:1 and 54% starting utilization, die 178.740 x 138.510 um
[[goal]]
figure = "die_area_um2"
min = 24757.2
max = 24757.4

# Power at full rate on the workload: at most 66.0 mW, 10% below release 1.1's 73.3 mW
[[goal]]
figure = "power_mw"
max = 66.0
