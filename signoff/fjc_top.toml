include = ["signoff/fjc_top.limits.toml", "signoff/fjc_top_timing.toml", "signoff/fjc_top_shared.toml", "signoff/fjc_top_apb.toml"]
design = "designs/fjc_top.json"

[vars]
tile = "build/fjc_tile/views"
tile_gds = "build/fjc_tile/final.gds"
tile_report = "build/signoff/fjc_tile/report.json"

[files]
synth = "build/fjc_top/1_synth.v"
def = "build/fjc_top/final.def"
gds = "build/fjc_top/final.gds"
