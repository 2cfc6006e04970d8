kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the estimate of 32,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.138021            # crossings and asynchronous inputs: one core period at most

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138021               # 122.88 MHz, twice 61.44 Msps
uncertainty_ns = [0.05, 0.245]     # hold 50 ps, setup 3%

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 6.35]
output_ns = [0.0, 6.35]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_spectrum_cycles"   # FIGURE spectrum_cycles from the sustained workload run
max = 512.0

# OUTLINE
# The 61.44 Msps chip's slot for the block: die at most 2,300 um wide and 1,840 um tall,
# pins on the same sides as the 102.4 MHz block.
[[goal]]
figure = "die_area_um2"
min = 4150000.0
max = 4232000.0
