Runs
====

Each row is one run of a level's layout. Slack is at the slow corner (setup) and over all modes
and corners (hold), in ps, from sign-off where it ran and otherwise from the stage's own last
timing. Cell area excludes fill and taps.

==========  ==========  ========  ===============  ========  ========  ========  ==========  =====  ==========
Run         Date        Level     Stage reached    WNS       TNS       Hold WNS  Overflow    DRC    Cell area
==========  ==========  ========  ===============  ========  ========  ========  ==========  =====  ==========
tile-p01    2026-12-24  fjc_tile  placement        -9.0      -9.0      --        --          --     2215.1 um2
tile-r01    2026-12-24  fjc_tile  detailed route   9.0       0.0       9.6       0           14     2282.3 um2
tile-r02    2026-12-24  fjc_tile  detailed route   0.6       0.0       -0.4      0           0      --
tile-r03    2026-12-24  fjc_tile  sign-off         14.7      0.0       -32.0     0           0      2287.1 um2
tile-r04    2026-12-24  fjc_tile  sign-off         18.8      0.0       7.9       0           0      2320.2 um2
tile-r05    2026-12-24  fjc_tile  sign-off         16.4      0.0       8.4       0           0      2308.2 um2
top-r01     2026-12-24  fjc_top   detailed route   12.2      0.0       7.1       0           1553   --
top-r02     2026-12-24  fjc_top   sign-off (part)  18.3      0.0       -13.4     0           0      1733.3 um2
top-r03     2026-12-24  fjc_top   sign-off         20.8      0.0       5.2       0           0      1731.3 um2
top-r04     2026-12-24  fjc_top   sign-off         31.2      0.0       8.2       0           0      1802.5 um2
top-r05a    2026-12-24  fjc_top   detailed route   30.0      0.0       8.2       0           310    --
top-r05b    2026-12-24  fjc_top   sign-off         8.2       0.0       4.7       0           248    1825.1 um2
top-r05c    2026-12-24  fjc_top   detailed route   9.2       0.0       8.6       0           412    --
top-r05     2026-12-24  fjc_top   sign-off         18.8      0.0       6.4       0           0      1840.4 um2
top-r06a    2026-12-24  fjc_top   flat timing      9.7       0.0       6.5       0           0      --
top-r06     2026-12-24  fjc_top   sign-off         16.1      0.0       6.5       0           0      1844.7 um2
eco-r01     2026-12-24  fjc_top   sign-off (ECO)   16.1      0.0       6.5       0           0      1844.7 um2
lp-r01      2026-12-25  fjc_tile  sign-off (1.2)   17.4      0.0       8.4       0           0      2261.7 um2
lp-r02      2026-12-25  fjc_tile  detailed route   16.5      0.0       7.4       0           0      --
lp-r03      2026-12-25  fjc_tile  detailed route   7.2       0.0       6.8       0           0      2310.5 um2
fast-r01    2026-12-25  fjc_tile  sign-off (1.3)   9.4       0.0       4.1       0           0      2328.0 um2
fast-r01    2026-12-25  fjc_top   sign-off (1.3)   15.5      0.0       2.9       0           0      1857.3 um2
long-r01    2026-12-25  fjc_top   sign-off (1.4)   13.8      0.0       6.1       0           48     1928.1 um2
long-r02    2026-12-25  fjc_top   sign-off (1.4)   33.9      0.0       4.4       0           0      1943.5 um2
eco-r02     2026-12-26  fjc_top   sign-off (1.5)   34.9      0.0       5.1       0           0      1888.7 um2
fast-r02    2026-12-26  fjc_top   sign-off (1.5)   14.5      0.0       3.1       0           0      1837.2 um2
long-r03    2026-12-26  fjc_top   sign-off (1.5)   31.2      0.0       6.9       0           0      1942.9 um2
lp-r04      2026-12-26  fjc_top   sign-off (1.2)   34.9      0.0       5.1       0           0      1891.0 um2
==========  ==========  ========  ===============  ========  ========  ========  ==========  =====  ==========

- tile-p01: placed with ideal clocks. The scan chains were not stitched yet.
- tile-r01: the first route, on the placement of tile-p01. Spacing faults at the north and south
  pins beside the M5 supply pairs (record tile-r01).
- tile-r02: chains stitched and the pin plan cleared of the straps. Hold missed on the scan inputs
  at the fast corner; the area was not kept (record tile-r02).
- tile-r03: the chain budgets moved toward the output. The first whole sign-off failed on latches,
  the scan_en buffer, shift-mode hold, static drop and a testbench run (record tile-r03).
- tile-r04: signed off, and signed off again on a stream without header dates (record tile-r04).
- tile-r05: resized for 68% at the end of the flow, supply pins on M6 alone; signed off
  (record tile-r05).
- top-r01: the top's first route, in a scratch build. Spacing faults at the pins of the second
  macro pair, which stood off the tracks (record top-r01).
- top-r02: the first full build. A shift-mode hold miss on scan_en, and netlist checks stopped by
  clock nets named like their buffers (record top-r02).
- top-r03: the first whole sign-off of the top; the router was clean, and the deck found 18,360
  V6 and V7 markers (record top-r03).
- top-r04: rebuilt on the tile of tile-r05 with the fixes for top-r03; signed off (record
  top-r04).
- top-r05a to top-r05c: the steps to top-r05, with global-route slack for the routes. Strap
  drift beside column 4 (310 router violations), clipped via stacks on the table macros' supply
  bars (248 M5.W.3 markers in the sign-off deck), and the second macros' pin phase (412 router
  violations). All three are in record top-r05.
- top-r05: three macros along each long edge and a pair at the west edge, so that the top's
  cells set the region's width (38.016 um, 64.85% utilization). Strap drift, clipped macro
  stacks and the second macros' pin phase were found and fixed on the way; signed off (record
  top-r05).
- top-r06a: top-r05 rebuilt from the clock tree with 12 ps more hold margin into tile 0. The
  dly_word inputs lost setup to a third hold buffer (2.4 ps flat); not kept (record top-r06).
- top-r06: as top-r06a, with hold repair keeping 12 ps of setup. The wrap registers of tile 0
  go from 10.0 to 21.8 ps of hold in flat timing; signed off under the locked die-area goals
  (records top-r06 and boundary-r01).
- eco-r01: release 1.1 as a metal-only ECO on the routed top of top-r06: one OR input and
  the inputs of five abandoned cells tied to a placed tie cell, 8 nets routed again, no cell
  added, removed, resized or moved (record eco-r01).

A clean clone of commit 33dea0f then ran ``make signoff`` in one piece: both levels rebuilt from
RTL to GDS, SIGNOFF PASS at both, and every own script passed (flat timing in four runs, scan
shift and reset simulation, equivalence, floorplan checks and pin orders). The seventeen recorded
figures of each level came out equal to those of tile-r05 and top-r05.

The tile's mutant check then left one survivor, the reset of ``valid_g2`` stuck inactive. The
testbench run ``reset_pulse`` (a core reset of one clock edge under ``test_mode``, which bypasses
the top's synchronizer) catches it; with it the check catches 30 of 30 mutants at each level.
The whole sign-off of both levels ran again on the same layouts with the eleven runs, and passed
(tile-r05 and top-r05, figures unchanged).

Release 1.0 (commit 0b01354): a clean clone ran ``make release`` in one piece,
SIGNOFF PASS at both levels with the release bars, every own script and the hand-off passed, and
every sign-off figure equalled those of tile-r05 and top-r06 (record release-1.0).

Release 1.1 (commit 35f7454): a clean clone ran ``make release`` in one piece, SIGNOFF PASS for the
tile, the top and the ECO top with the release bars, every own script on both tops and the
hand-off passed, and every sign-off figure equalled those of tile-r05, top-r06 and eco-r01 (record
release-1.1). The first attempt, on commit ab3d6bf, stopped at the ECO top's sign-off, whose
patched sources make signoff did not yet build.
- lp-r01: release 1.2, power recovery on the routed tile of release 1.0 (downsizing with xp sizes,
  threshold swaps, hold buffers removed or made delay cells). 16.23 mW against 16.81 mW and the
  goal of 15.13 mW; every margin kept. The top of release 1.1 with this tile is OPEN on the power goals, on the
  levels check that follows the tile's, and on a frozen check that refuses an unchanged layout
  (record lp-r01).
- lp-r02: as lp-r01 with smaller clock leaves first. Hold at FF fell to 7.4 ps on the routed
  wires; not kept (record lp-r02).
- lp-r03: the placed tile of release 1.0 made RVT before the tree and built again from there.
  Setup 7.2 ps and hold 6.8 ps, and the tree 5 ps later; stopped before sign-off (record lp-r03).
- fast-r01: release 1.3, the 1.6 GHz grade (625 ps), both levels from synthesis at 625 ps with the
  levels' own stage scripts and the grade's constraints. SIGNOFF PASS at both levels on the first
  run; the thinnest margin is the top's hold into the delay word capture, +2.9 ps (record
  fast-r01).

Release 1.3 (commit ccbcfb6): a clean clone ran ``make release`` in one piece in 139 minutes,
SIGNOFF PASS with the release bars for fjc_tile, fjc_top, fjc_top_eco, fjc_tile_fast and
fjc_top_fast, SIGNOFF OPEN for fjc_tile_lp and fjc_top_lp on their power goals and the top's levels
row, every own script and the hand-off passed, and every sign-off figure equalled the working
checkout's (record release-1.3).

- long-r01: release 1.4, the long-table derivative (sixteen table macros, 256 rows) from synthesis
  with the top's stage scripts and the derivative's settings. Routed clean, but SIGNOFF FAIL on
  48 M5.W.3 markers where an M7 strap crossed the row ends of a pin channel, and on release 1.1's
  testbench; flat timing 1.1 ps short of hold at FF on ADC paths into the south tiles, and the
  top's registers 25.9 ps after the tiles' flops at the tree stage (record long-r01).
- long-r02: straps kept off the row ends as well, the register tree's tap a BUFx12f, every tile
  given tile 0's hold margin in repair, and the derivative's testbench. SIGNOFF PASS, setup
  +33.9 ps and hold +4.4 ps, every own script passed (record long-r02).
- eco-r02, fast-r02, long-r03: release 1.5, the reset mends in the APB registers and the core
  ends of the crossings. The block top (level fjc_top_eco) laid out from synthesis in place of
  release 1.1's ECO, and the grade's top and the derivative laid out again, each with its
  release's settings. SIGNOFF PASS with --record for all three; release 1.2's top on the block
  top's layout fails its own margin check by 0.2 ps of flat hold (record resets-r01).
- lp-r04: release 1.2's top, the block top's layout with an ECO of 32 hold buffers in front of
  the ADC tile pins under 5 ps of flat hold. The margin check passes (flat hold 5.1 ps against
  3.3 ps); SIGNOFF OPEN with --record on the listed rows only, the frozen check against the block
  top's layout passed (record lp-r04).

Release 1.4 (commit 2a8273c): a clean clone ran ``make release`` in one piece in 144 minutes,
SIGNOFF PASS with the release bars for fjc_tile, fjc_top, fjc_top_eco, fjc_tile_fast, fjc_top_fast
and fjc_top_long, SIGNOFF OPEN for fjc_tile_lp and fjc_top_lp on their listed rows only, every own
script and the hand-off passed, and every sign-off figure equalled the committed record (record
release-1.4).

Release 1.5 (commit e9c4f5e): a clean clone ran ``make release`` in 115 minutes, SIGNOFF PASS with
the release bars for fjc_tile, fjc_top, fjc_top_eco, fjc_tile_fast, fjc_top_fast and
fjc_top_long, SIGNOFF OPEN for fjc_tile_lp and fjc_top_lp on their listed rows only, every figure
equal to the committed record; the own scripts ended with the one listed miss (lp_margins), and
``make handoff`` then passed in the same clone (record release-1.5). A clean clone of the same
commit passed CI in 21.0 minutes.

Release 1.2's top with hold buffers (commit c19fd25): a clean clone ran ``make release`` in 145
minutes and exited 0 with its hand-off, SIGNOFF PASS with the release bars for the six signed-off
levels, SIGNOFF OPEN for fjc_tile_lp and fjc_top_lp on their listed rows only, all 136 figures
equal to the committed record, and all 37 keyed own checks passed (record lp-r04). A clean clone
of the same commit passed CI in 26.9 minutes.
