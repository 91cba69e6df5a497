tile-r01: first route of the tile
=================================

The placed tile (before the scan chains were stitched) was taken through the clock tree,
global route and detailed route with the new stage scripts. The tree and both routes ran in
under ten seconds each. Global route had no overflow and setup and hold were met on estimated
wires, but the router left 14 spacing violations on M5 and the stage stopped.

All 14 lie at north and south pins, each between the pin's end and the supply strap beside it::

    violation type: Metal Spacing
        srcs: net:xs_out[6] net:VSS
        bbox = (2.7600, 0.1920) - (2.7840, 0.2480) on Layer M5
    violation type: Metal Spacing
        srcs: net:xn_in[6] net:VDD
        bbox = (2.8080, 57.2620) - (2.8320, 57.3180) on Layer M5

Cause
-----

The vertical M5 supply pairs run down to the edge rails, so their metal ends 0.188 um from the
south edge and 0.188 um from the north edge, level with the end of a 0.192 um pin. The pin plan
spread the north and south pins over every M5 track, and some pins landed on the tracks between
or right beside the two straps of a pair. Their wire has to turn off M5 next to the strap's end,
and there is no room for it.

Fix
---

The pin plan now leaves empty every M5 track within two pitches (0.096 um) of a strap pair. The
pairs' geometry moved into the shared settings, so that the grid and the pin plan read the same
numbers. The partner pins still share one track, because both edges leave out the same tracks.

=====================  ==========  ==========
figure                 tile-r01    tile-r02
=====================  ==========  ==========
router violations      14 (M5)     0
misaligned pins        0           0
overflow               0           0
=====================  ==========  ==========
