# Quartzite-SGM 16-disparity derivative sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 46,000 cells
cells = 92000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7
[routing]
top_layer = "M7"

# Macro power for the static drop
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 2.0 }

# Core clock, 960 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.03125]

# Register clock, 100 MHz
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Streams, 40% of the period outside
[[timing.port]]
name = ["cin_*", "res_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Register port, 50% of the period outside
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Test ports, 50% of the period outside
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Outline, fixed at RTL freeze: a 212.652 x 112.320 um die, about 2:1, at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 23850
max = 23920

# Throughput, one region per 256 cycles
[[goal]]
figure = "bench_cycles_per_region"
max = 256
