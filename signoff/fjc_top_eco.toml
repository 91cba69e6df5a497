include = ["signoff/fjc_top.limits.toml", "signoff/fjc_top_timing.toml", "signoff/fjc_top_shared.toml", "signoff/fjc_top_apb.toml"]
design = "designs/fjc_top_eco.json"

[vars]
tile = "build/fjc_tile/views"
tile_gds = "build/fjc_tile/final.gds"
tile_report = "build/signoff/fjc_tile/report.json"

[files]
synth = "build/fjc_top_eco/1_synth.v"
def = "build/fjc_top_eco/final.def"
gds = "build/fjc_top_eco/final.gds"

# RELEASE 1.0 LAYOUT
# The change is made in metal on the routed top of release 1.0, as after tape-out: ports,
# pins, outline, clock tree, and every cell in its place with its master, fill included.
[frozen]
start = "build/fjc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# ECO PLAN
# One functional pin and the seven functional inputs of the five cells that it leaves without
# function go to tie cells that are already placed. The seven nets that lose those pins and
# the tie nets that gain them, one for each of the six cells at the most, are routed again:
# thirteen at most.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13
