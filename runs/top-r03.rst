top-r03: first whole sign-off of the top
========================================

The build of top-r02 with its two fixes routed with no violation and met timing in sign-off at
every corner and mode (setup +20.8 ps at the slow corner, hold +5.2 ps at the fast corner). The
tree is as planned: the clock reaches the top's flops at 391 ps mean at the slow corner, the
tiles' flops at 394 to 398 ps by tile and the macros' read clocks at 391 to 396 ps, with 428 ps
the latest arrival at any flop. Function, equivalence, placement, grid, routing, LVS, power,
clocks and constraints passed. The verdict was FAIL::

    FAIL  structure  unread_input: 21 unread inputs not listed under [[allow]]: apb_paddr[0],
                     apb_paddr[1], apb_pwdata[13], ... apb_pwdata[31]
    FAIL  crossings  reset/rst_n: presetn reaches u_table.u_ram_0.u_macro.wen_in, which is no
                     flip-flop, ... and 209 more
                     other/scan_en: matches no crossing that an earlier entry has not taken
    FAIL  ir         drop/VSS: 2.2241 % (at most 1.5), 15.6 mV at output4260 (509.031, 128.52)
                     drop/VDD: 1.1299 %, passed
    FAIL  drc        rule/V6.S.1-2-3: 18359 of 'Min. spacing between V6 : 45nm' at (37.33, 54.27)
                     rule/V7.M7.EN.1: 1 at (44.18, 34.56)
    FAIL  levels     fjc_tile: report.json says PASS, but changed since: rtl/fjc_reset_sync.sv
    ERROR record     runs/signoff.csv has no row for fjc_top

Causes
------

- The unread inputs are the byte address bits and the data bits above the widest register
  field. They need an [[allow]] entry with that reason.
- presetn reaches the APB registers and the table's write enables without passing the
  synchronizer in functional mode: synthesis merged the test bypass of the reset synchronizer
  into logic that joins the raw pin to the domain while test_mode is low. This is an RTL matter
  (the bypass must be built so that it cannot be merged), and the tile's sign-off must run again
  once that file changes.
- The scan_en entry for the shift mode is taken by no crossing and must go.
- The worst VSS drop is in a port buffer of the north edge row. The rows ran to the die's edge,
  so the outermost rails lay half outside it and the grid dropped their vias: those cells hang
  on a bare M2 rail. The rows must stop one row short of the south and north edges.
- The V6 markers are in the stacks from the rails up to the M7 straps, whose connection had no
  -cut_pitch, so its V6 arrays stood 34 nm apart. The one V7 marker is at the top of a 0.16 um
  M7 strap that the grid added beside the last macro.
- The record needs a run with recording on.

Fixes
-----

- The unread inputs are listed under [[allow]] with their reason, and the scan_en entry is gone.
- The rows stop one row height short of the south and north edges.
- The rail stacks get -cut_pitch 0.078, and the M7 straps repeat nine to a column on whole M7
  tracks, with one in the middle of each channel between columns.
- The reset synchronizer's test bypass is built from kit cells, so that synthesis cannot merge
  it. The tile's whole run has to be repeated on that file before the level check can pass.

The next build routed with no violation, with setup +30.9 ps at the slow corner and hold
+8.1 ps at the fast corner by the layout's own timing. Whether the V7 marker went with the
strap change, and the drop, the deck and the crossings on that build, are unchecked until the
next whole run.
