include = ["signoff/fjc_top_fast.limits.toml", "signoff/fjc_top_fast_timing.toml", "signoff/fjc_top_shared.toml", "signoff/fjc_top_apb.toml"]
design = "designs/fjc_top_fast.json"

[vars]
tile = "build/fjc_tile_fast/views"
tile_gds = "build/fjc_tile_fast/final.gds"
tile_report = "build/signoff/fjc_tile_fast/report.json"

[files]
synth = "build/fjc_top_fast/1_synth.v"
def = "build/fjc_top_fast/final.def"
gds = "build/fjc_top_fast/final.gds"
