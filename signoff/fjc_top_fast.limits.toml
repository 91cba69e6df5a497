kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# 1.6 GHz grade: the same function, outline and pins as the 1.475 GHz block.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# The neighbouring blocks close at the same grade, so each core-clock budget keeps its share of
# the period (270, 370 and 305 ps of 677.9 ps), rounded up to the picosecond.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.249]

[[timing.port]]
name = ["dly_*"]
modes = ["func"]
input_ns = [0.0, 0.342]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# 48 samples a cycle, 76.8 GS/s at 1.6 GHz.
[[goal]]
figure = "bench_samples_per_cycle"
min = 48

# The block keeps the outline of the 1.475 GHz grade (547.668 x 131.760 um = 72,160.7 um2).
[[goal]]
figure = "die_area_um2"
max = 72400
