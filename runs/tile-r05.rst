tile-r05: the tile resized for 68% at the end of the flow
==========================================================

tile-r04 was signed off, but the project's utilization check read 71.9% on the routed tile
against the specification's 68%. The core had been sized for 68% of the synthesized cells with
their scan twins, and the clock tree, hold buffers and repair added about 6% after that. The
floorplan check also found the supply pins on M1 and M2 as well as M6::

    FIGURE utilization_pct 71.92
    FAIL check_utilization: tile utilization 71.92%, outside 68.0 +/- 3.0
    supply pin VDD on M1,M2,M6, M6 expected

The core is now 1086 sites by 217 rows, sized so that the routed tile ends near 68%, and the
floorplan's guard window moved to 61 to 67% of the netlist before the tree. The rail ends on the
die's west and east edges had become pin shapes of the supply nets; the grid stage now removes
every supply pin shape that is not on M6. The whole sign-off passed again, recorded in
runs/signoff.csv.

========================================  ==========  ==========
figure                                    tile-r04    tile-r05
========================================  ==========  ==========
die                                       57.078 x    58.644 x
                                          57.510 um   59.130 um
utilization, routed (project check)       71.9 %      67.7 %
setup WNS, slow corner (sign-off)         18.8 ps     16.4 ps
hold WNS, functional, fast (sign-off)     7.9 ps      8.4 ps
static drop, VDD                          0.32 %      0.39 %
mean clock arrival at the flops, SS       162.6 ps    138.5 ps
SLVT share                                6.5 %       6.2 %
supply pin layers                         M1 M2 M6    M6
========================================  ==========  ==========

The top's column pitch grew from 62.208 to 63.936 um and its row pitch from 63.936 to
65.664 um, which keeps the channels at 5.292 and 6.534 um on the 1.728 um origin grid.
