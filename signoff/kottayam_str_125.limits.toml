# Kottayam-STR speed grade at 125 MHz: block limits, from the specification
# (the function, ports, pin order, outline and macros of the 6-tap block, closed at a core clock of 8.00 ns;
# the stream budgets keep their times in ns, since both neighbors launch and capture as before)

kind = "block"
kit = "ihp-sg13g2"

# twice the specification's planned 36,100 cells at 6 taps
cells = 72200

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

# core clock in functional and memory BIST modes: the 125 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.00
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

# sustained throughput: 32 input samples every 36 cycles, unchanged at 125 MHz
[[goal]]
figure = "bench_burst_cycles"
max = 36

# eight 2P 512x32 and seven 1P 64x64 macros
[[goal]]
figure = "macro_area_um2"
min = 1558000

# the 6-tap block's outline, so that the grade drops into the same place: 1,724.16 by 2,407.86 um
[[goal]]
figure = "die_area_um2"
min = 4151000
max = 4152100
