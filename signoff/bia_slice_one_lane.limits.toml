# bia_slice_one_lane: the specification's limits for the slice with one warp lane (16 beamlets)
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 1.0

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_det"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# clock, scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# detector readout, west edge
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]

# frame-store writer, east edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# functional ports while the tester shifts
[[timing.port]]
name = "*"
modes = ["shift"]
optional = true
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained beam-scan workload: 16 beamlets at 50 Mpixel/s
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.8

# outline fixed at RTL freeze: 149.472 x 106.656 um at 1.4:1 from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15942.1
