top-r05: the top region sized by its cells
==========================================

Run top-r04 signed off with the top's utilization at 47.1% against the
specification's 62%. Its region was 44.928 um wide because a row of four
table macros with two pin channels needed 44.378 um, while the top's cells
would fill 62% of a region 36.7 um wide. This run stands three macros along
each long edge and the last two as a pair against the middle of the west
edge, so that the cells set the width. The region is 38.016 um, the next step
of the 1.728 um origin grid, and the die shrinks from 554.580 to 547.668 um.

Three faults were found and fixed on the way, each in its own rebuild of the
top from the floorplan:

- **Strap drift.** The first route stopped with 310 router violations, all on
  M4 at x = 293.65 um, beside column 4's west pins::

      [WARNING DRT-9910] 310 violations are left after 5 rounds; this layout does not close.
      violation type: Corner Spacing  srcs: net:_05235_ net:VSS  bbox = (293.6490, 5.1120) ...

  The M7 straps were meant to repeat nine to a column, 111 tracks apart.
  With VDD and VSS half a pitch apart, 55.5 tracks, the snap to the tracks
  widened the pitch to 112 tracks, and the straps drifted 0.576 um a column.
  At column 4 a VSS strap reached the channel's rails, and its via stacks
  stood beside the tile's pins. Run top-r04 had the same drift, and its
  straps happened to miss every tile edge. Each channel now holds one VDD and
  one VSS strap 23 tracks apart, and the pitch stays 111 tracks. The grid
  stage stops unless every channel holds both straps at least 1 um from the
  tiles. With the straps 55 tracks apart it stopped as intended::

      Error: pdn.tcl, 134 channel at 96.660 um: 0 VDD straps inside, 1 within 1 um of a tile

- **Clipped macro stacks.** The routed top then failed the sign-off deck::

      FAIL  drc  fail rule/M5.W.3: 248 of 'M5 horizontal width may not be an even integer
                 multiple of its minimum width' at (13.15, 33.05) ... stock blocks have none

  Every marker lay at x = 12.98 to 13.32 um, where the VSS strap at 12.8 um
  crossed the west end of the second macros' M4 supply bars. The stack there
  had a clipped M5 pad 0.336 um wide, 14 times the minimum width. The pin
  channel was widened from 4.546 to 6.706 um, so that no strap crosses a bar's
  end, and the grid stage now stops on any strap that does.
- **Pin phase.** Moved to 15.012 um on the site grid, the second macros' pins
  left 412 router violations on M4 at x = 15 um. At 15.066 um, which keeps
  the 0.378 um phase on the 0.432 um grid that routed clean in top-r04, the
  route was clean.

The whole sign-off then passed, on the tile of tile-r05, whose GDS and RTL
did not change.

========================================  ==========  ==========
figure                                    top-r04     top-r05
========================================  ==========  ==========
verdict                                   PASS        PASS
setup WNS, slow corner                    31.2 ps     18.8 ps
hold WNS, fast corner                     8.2 ps      6.4 ps
static drop, worst rail (estimate)        1.33 %      1.30 %
DRC markers beyond a stock block's        0           0
router violations                         0           0
die                                       554.580 x   547.668 x
                                          131.760 um  131.760 um
top region width                          44.928 um   38.016 um
top utilization (project check)           47.1 %      64.85 %
SLVT share of the top's cells             8.1 %       11.6 %
mean clock arrival, top's flops, SS       394 ps      381 ps
========================================  ==========  ==========

In the layout's own timing, the worst setup paths at SS run from the
``dly_word`` and ``dly_valid`` ports through their port buffers and two hold
buffers to the ``delay_words`` registers (19.1 ps). The same ports' 0 ps
minimum input delay asks for those hold buffers, so the window for these
inputs is the tightest in the top.

The project's own scripts ran on this layout and passed: flat timing at SS
and FF in both modes (worst setup 11.7 ps at SS, worst hold 6.4 ps at FF,
insertion 349.3 to 427.9 ps at SS and 221.6 to 275.7 ps at FF), scan shift
simulation through all 13 chains, the four-state reset check on the final
netlists, equivalence of the final netlist, the floorplan checks and the
pin orders. The deck runs on 154 of the die's 770 windows, as sign-off draws
them. Three more draws (seeds 11, 22 and 33, DRC alone) passed too, and the
windows that no draw reached are not checked. The utilization is 0.15 points inside its window, so any
later growth of the top's cells will need the next width of the region.
