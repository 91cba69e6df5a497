kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1.6 GHz grade: the same function, outline and pins as the 1.475 GHz block.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# The tile keeps the outline of the 1.475 GHz grade (58.644 x 59.130 um = 3,467.6 um2).
[[goal]]
figure = "die_area_um2"
max = 3500
