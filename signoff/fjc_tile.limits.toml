kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: the tile core sized for 68 % utilization after routing
# (58.644 x 59.130 um = 3,467.6 um2), with under 1 % of room.
[[goal]]
figure = "die_area_um2"
max = 3500
