kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# IR drop at the slow corner, each SRAM taken at 3 mW (estimate)
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "sys_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.9645
uncertainty_ns = [0.010, 0.0290]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.286
uncertainty_ns = [0.010, 0.0386]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["rx_data*", "rx_phase*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "grant_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["payload_*", "report_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# BENCH FIGURES
[[goal]]
figure = "bench_throughput_gbps"
min = 49.7

[[goal]]
figure = "bench_timestamp_latency_cycles"
max = 16

# Outline frozen at RTL freeze: die 203.904 x 108.000 um, core 199.584 x 103.680 um,
# 53.98% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 22021.7
