include = ["signoff/fjc_tile_fast.limits.toml", "signoff/fjc_tile_fast_timing.toml", "signoff/fjc_tile_shared.toml"]
design = "designs/fjc_tile_fast.json"

[files]
synth = "build/fjc_tile_fast/1_synth.v"
def = "build/fjc_tile_fast/final.def"
gds = "build/fjc_tile_fast/final.gds"
