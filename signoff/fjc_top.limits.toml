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

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6779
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

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["dly_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_samples_per_cycle"
min = 48

# Outline at RTL freeze: tiles at 68 % and the top region at 62 % utilization
# on the 1.728 um origin grid (547.668 x 131.760 um = 72,160.7 um2). The bound
# admits the next width of the top region (72,388 um2), not a wider tile.
[[goal]]
figure = "die_area_um2"
max = 72400
