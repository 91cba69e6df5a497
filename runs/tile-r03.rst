tile-r03: first whole sign-off of the tile
==========================================

The tile went from placement to GDS with the chain budgets of tile-r02, and the whole sign-off
ran once on it. Placement, routing, DRC, LVS, the grid, equivalence, crossings, clocks and
constraints passed. The verdict was FAIL::

    FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch":
                       scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        fail hold/shift/SS: -0.031997 ns (at least 0), scan_en to valid_c$_SDFF_PP0_/SE;
                       2 of 8978 endpoints miss
    FAIL  ir           fail drop/VDD: 0.70486 % (at most 0.5), 4.93 mV at clkbuf_0__02995_ (26.514, 27)
                       fail drop/VSS: 0.65486 % (at most 0.5), 4.58 mV at clkbuf_0__02995_ (26.514, 27.27)
    FAIL  bench        fail run/test=apb_reset: BENCH FAIL: ... read of address 000 returned
                       00000000, expected 464a4301
    ERROR record       runs/signoff.csv has no row for fjc_tile

Coverage, mutants and both gate-level simulations failed on the same testbench run.

Causes and fixes
----------------

- The four lockup latches at the chain outputs are intended. They are now listed with their
  reason in the tile's sign-off configuration.
- The port buffers are put in by a command that passes over inputs held by case analysis, and
  scan_en is held at 0 in the functional constraints. Its buffer is now inserted by hand in the
  placement stage.
- The same case analysis hid every path from scan_en from the repairs, which run in the
  functional mode. In the shift mode scan_en is free, and two valid flops whose SE pins hung
  straight on the port, clocked 23 ps after the mean arrival, missed hold. The clock tree and
  global route stages now repair hold once more with scan_en left free. The shift mode itself
  cannot stand in for this in the layout session, because its timer drops the gated flops once
  test_mode holds their gates open.
- The static drop averaged 1.3 mV, but 58 cells were over the 3.5 mV limit, all midway between
  two M5 pairs, with the clock tree's root buffers worst. The drop lies in the 18 nm M1 and M2
  rails, which ran up to 2.7 um to the nearest strap. The M5 pairs now stand every 2.7 um, with
  the first 1.35 um in from the edge.
- The apb_reset run fails on the RTL as well, in the testbench through the level above, and has
  nothing to do with the tile's layout. It is listed in the pending list until the testbench or
  the RTL is mended.
- The record check wants the run's figures in the project: the next whole run is made with
  recording on.

The layout's own extraction in the final stage was found to disagree with sign-off: it gave
2.3 ps of hold at the fast corner and a mean clock arrival of 109 ps at the slow corner, where
sign-off read 7.8 ps and 138 ps. The hand-off parasitics and the timing views are now taken from
the open extractor that sign-off uses, and the final timing report reads them.

========================================  ==========  ==========
figure                                    tile-r03    tile-r04
========================================  ==========  ==========
setup WNS, slow corner (sign-off)         14.7 ps     18.8 ps
hold WNS, functional, fast (sign-off)     7.8 ps      7.9 ps
hold WNS, shift, slow (sign-off)          -32.0 ps    25.3 ps
static drop, VDD                          0.70 %      0.32 %
port without a buffer                     1           0
SLVT share                                5.0 %       6.5 %
cell area                                 2287.1 um2  2320.2 um2
========================================  ==========  ==========
