# Kottayam-STR derivative at 8 taps per phase: block limits, from the specification
# (8 taps add a sixth context macro: 16 SRAM macros, no change in throughput)

kind = "block"
kit = "ihp-sg13g2"

# twice the derivative's estimate of 41,000 cells (36,100 at 6 taps and about 4,900 for 8 taps)
cells = 82000

[limits]
# 2% per rail at 1.25 times full-load power, judged at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# core clock in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

# test access port clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# results ready
[[timing.port]]
name = ["out_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sample stream
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# results and valid
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# test access port
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan enable and data in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and static test controls
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n", "test_mode"]
modes = ["func", "shift", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput: 32 input samples every 36 cycles, unchanged at 8 taps
[[goal]]
figure = "bench_burst_cycles"
max = 36

# eight 2P 512x32 and eight 1P 64x64 macros (six context, two coefficient)
[[goal]]
figure = "macro_area_um2"
min = 1609000

# outline fixed at the derivative's RTL freeze: 1,825.92 by 2,551.50 um, 52% utilization, 1.4 tall to 1 wide
[[goal]]
figure = "die_area_um2"
min = 4658300
max = 4659400
