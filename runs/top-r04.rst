top-r04: the top signed off on the resized tile
================================================

top-r03 failed the whole sign-off on five checks. Each was traced to its cause, and the fixes
went into one rebuild of the top on the tile of tile-r05::

    FAIL  structure    fail unread_input: 21 unread inputs ... apb_paddr[0], apb_paddr[1], apb_pwdata[13] ...
    FAIL  crossings    fail reset/rst_n: presetn reaches u_table.u_ram_0.u_macro.wen_in, which is no flip-flop ...
    FAIL  ir           fail drop/VSS: 2.2241 % (at most 1.5), 15.6 mV at output4260 (509.031, 128.52)
    FAIL  drc          fail rule/V6.S.1-2-3: 18359 of 'Min. spacing between V6 : 45nm' at (37.33, 54.27) ...
                       fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 ...' at (44.18, 34.56)

- The byte-address bits and the data bits above bit 12 are read by no register. They are now
  listed as unread inputs with that reason.
- Synthesis had built the reset synchronizer's test bypass as an OA222 with a consensus term, so
  the raw presetn stayed joined to the APB domain with test_mode held low. The bypass is now an
  AO22 and an inverter from the kit inside the wrapper.
- The drop sat at a port buffer in the north edge row, whose rail lay on the die's edge, half
  outside it, where the grid placed no vias. The rows now stop one row height short of the south
  and north edges.
- The V6 markers were in the stacks from the M2 rails to the M7 straps, whose default arrays
  stand 34 nm apart. Those stacks now get spread cuts, as the tile connection had already.
- With the tile's new width, six M7 straps to a column no longer fell on whole M7 tracks, and the
  first rebuild routed with 308 end-of-line faults where a strap's via stack met a tile's west M4
  pins. The straps now repeat nine to a column (111 tracks), with one in the middle of each channel.
  The single V7 enclosure marker went with the old strap positions.

The whole sign-off then passed, with the tile's own whole run (tile-r05) on the same GDS and RTL.

========================================  ==========  ==========
figure                                    top-r03     top-r04
========================================  ==========  ==========
verdict                                   FAIL        PASS
setup WNS, slow corner                    20.8 ps     31.2 ps
hold WNS, fast corner                     5.2 ps      8.2 ps
static drop, worst rail                   2.22 %      1.33 %
DRC markers beyond a stock block's        18,360      0
router violations                         0           0
die                                       540.918 x   554.580 x
                                          128.520 um  131.760 um
top's cells (placed, with taps)           --          13,542
mean clock arrival, top's flops, SS       391 ps      394 ps
========================================  ==========  ==========

Not judged by the sign-off run: flat timing across the hierarchy (the top is timed with the
tile's Liberty views), and the top utilization as the plan defines it, which the project's check
reads at 47.1% against 62% and which stays open.
