include = ["signoff/fjc_top.limits.toml", "signoff/fjc_top_timing.toml", "signoff/fjc_top_shared.toml", "signoff/fjc_top_apb.toml"]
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

# BLOCK TOP LAYOUT
# The block top's layout (fjc_top_eco) with the recovered tile in it. Hold buffers in front of
# some tile pins, the fill beside them and the nets that they split are all that may change.
[frozen]
start = "build/fjc_top_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# POWER PLAN
# The block top's own cells and macros (332.14 mW less sixteen tiles at 16.811 mW, run eco-r02)
# and sixteen tiles at 15.13 mW.
[[goal]]
figure = "power_mw"
max = 305.25
