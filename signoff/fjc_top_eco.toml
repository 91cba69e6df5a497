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
