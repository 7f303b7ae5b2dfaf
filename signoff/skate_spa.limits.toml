kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

# core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# axi clock, 57.5 MHz, divided by two from the core clock's source
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# heights from the abutting front end
[[timing.port]]
name = "hgt_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# records to the dma across the die
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 30

# axi4-lite and interrupt
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.8]
load_ff = 20

# clock, reset and test pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# 2% at 1.25 times peak power is 1.6% at peak power, since static drop is linear in current
[limits]
ir_drop_pct = 1.6

# targets hold at slow, 1.08 V, 125 C
# five taps a rail on topmetal1, where the chip's topmetal2 straps via down, fixed with the outline
[power]
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal1", 37.48, 490.45], ["TopMetal1", 3516.92, 490.45], ["TopMetal1", 37.48, 1350.40], ["TopMetal1", 3516.92, 1350.40], ["TopMetal1", 1797.98, 29.98]]
sources.VSS = [["TopMetal1", 50.48, 490.45], ["TopMetal1", 3503.92, 490.45], ["TopMetal1", 50.48, 1350.40], ["TopMetal1", 3503.92, 1350.40], ["TopMetal1", 1772.98, 47.98]]

# topmetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# 104 kHz line rate at 115 MHz
[[goal]]
figure = "bench_line_cycles"
max = 1105

# the same line rate for full lines of paste in long segments
[[goal]]
figure = "bench_long_segment_line_cycles"
max = 1105

# the same line rate for lines of at most 512 segments in bursts, within the labeler work condition
[[goal]]
figure = "bench_burst_line_cycles"
max = 1105

# peak workload, 512 segments on every line
[[goal]]
figure = "bench_line_segments"
min = 512

# summary record after the field's last height
[[goal]]
figure = "bench_summary_cycles"
max = 24

# the same bound on every field of every bench run, since the requirement has no condition
[[goal]]
figure = "bench_max_summary_cycles"
max = 24

# outline fixed at rtl freeze: die 3,554.40 x 1,840.86 um, core 3,433.44 x 1,719.90 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 6543153
