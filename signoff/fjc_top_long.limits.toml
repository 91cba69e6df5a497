kind = "block"
kit = "asap7"
# Long-table derivative: the 1.475 GHz block with a table of sixteen macros in two banks
# (sequences of up to 12,288 samples), the same tile, ports and budgets. Its outline is its own.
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
