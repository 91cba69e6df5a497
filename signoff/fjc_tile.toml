include = ["signoff/fjc_tile.limits.toml", "signoff/fjc_tile_timing.toml", "signoff/fjc_tile_shared.toml"]
design = "designs/fjc_tile.json"

[files]
synth = "build/fjc_tile/1_synth.v"
def = "build/fjc_tile/final.def"
gds = "build/fjc_tile/final.gds"
