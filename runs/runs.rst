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
==========  ==========  ========  ===============  ========  ========  ========  ==========  =====  ==========

- tile-p01: placed with ideal clocks. The scan chains were not stitched yet.
- tile-r01: the first route, on the placement of tile-p01. Spacing faults at the north and south
  pins beside the M5 supply pairs (record tile-r01).
- tile-r02: chains stitched and the pin plan cleared of the straps. Hold missed on the scan inputs
  at the fast corner; the area was not kept (record tile-r02).
- tile-r03: the chain budgets moved toward the output. The first whole sign-off failed on latches,
  the scan_en buffer, shift-mode hold, static drop and a testbench run (record tile-r03).
- tile-r04: signed off, and signed off again on a stream without header dates (record tile-r04).
