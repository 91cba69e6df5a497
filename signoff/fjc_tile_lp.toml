include = ["signoff/fjc_tile.limits.toml", "signoff/fjc_tile_timing.toml", "signoff/fjc_tile_shared.toml"]
design = "designs/fjc_tile.json"

[files]
synth = "build/fjc_tile/1_synth.v"
def = "build/fjc_tile_lp/final.def"
gds = "build/fjc_tile_lp/final.gds"

# RELEASE 1.0 LAYOUT
# The recovery works on the routed tile of release 1.0. Thresholds change in place and hold
# buffers are taken out, so the logic may differ only in sizes and buffers, and every other
# cell keeps its place. Fill closes the removed buffers' gaps.
[frozen]
start = "build/fjc_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["hold*"]
reason = "hold buffers that the recovery removes, where the hold slack through them allows"

# POWER PLAN
# 10% below release 1.0's 16.81 mW at the workload.
[[goal]]
figure = "power_mw"
max = 15.13

# The downsizing and threshold candidates, the hold buffers, no move, and fill in one gap
# for each downsized cell or removed buffer.
[[goal]]
figure = "cells_resized"
max = 9332

[[goal]]
figure = "cells_removed"
max = 719

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5946
