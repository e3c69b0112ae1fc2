# Golconda-ABD with the memory self-test, sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 33,000 cells, because synthesis settings alone move the count by half
cells = 66000

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, block grid up to TopMetal1, TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 117.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Channelizer samples, from the adjacent block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

# Message stream, to the payload processor across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Lite registers, against their own 17.02 ns period
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port in every mode, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload, 1,024 offsets of a window with eight colliding bursts
[[goal]]
figure = "bench_cycles_per_offset"
max = 40

# Outline fixed at RTL freeze, 2,792.16 x 1,651.86 um, 1.70:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4612258
