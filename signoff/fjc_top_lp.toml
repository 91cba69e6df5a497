include = ["signoff/fjc_top.limits.toml", "signoff/fjc_top_shared.toml"]
design = "designs/fjc_top_eco.json"

# RELEASE 1.2 TILE
[vars]
tile = "build/fjc_tile_lp/views"
tile_gds = "build/fjc_tile_lp/final.gds"
tile_report = "build/signoff/fjc_tile_lp/report.json"

[files]
synth = "build/fjc_top_eco/1_synth.v"
def = "build/fjc_top_lp/final.def"
gds = "build/fjc_top_lp/final.gds"

# RELEASE 1.1 LAYOUT
# The top of release 1.1 is kept whole. The tile's abstract is unchanged, so only its layout
# and views differ.
[frozen]
start = "build/fjc_top_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "netlist", "placement", "base_layers"]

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
max = 0

# POWER PLAN
# Release 1.1's own cells and macros (331.60 mW less sixteen tiles at 16.811 mW) and sixteen
# tiles at 15.13 mW.
[[goal]]
figure = "power_mw"
max = 304.71
