# CROSSINGS
[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the position strap is tied to a constant at the top"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain leaves the tile through a lockup latch, so that the next tile's first scan flop holds when its clock arrives later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after a first placement"
