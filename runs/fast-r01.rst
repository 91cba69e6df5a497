fast-r01: the 1.6 GHz grade, both levels from synthesis at 625 ps
==================================================================

The first run of the grade (Plumbago-FJC plan, section 1.6 GHz grade), after the plan's review
(GR-1 to GR-11). Both levels were synthesized at 625 ps from release 1.1's sources and laid out
by the levels' own stage scripts with the grade's constraints, the folded fast XOR arcs in every
session of both corners, and the layout timing one corner a session. No setting of the stages
was changed for the grade. Stage scripts of commit b2c21ee; sign-off with ``--record`` on that
layout.

Tile
----

Synthesis at 625 ps gave 12,712 cells and 1,924.1 um2, 0.8% more than release 1.0's synthesis at
677.9 ps, with the adders of stages E to I2 in faster structures. The stages' own reports:

==================  ==========  ==========  ==========================================
Stage               Setup SS    Hold FF     Note
==================  ==========  ==========  ==========================================
Clock tree          +9.8 ps     +6.1 ps     mean arrival 147.5 ps at SS
Global route        +6.3 ps     +7.0 ps     overflow 4 tracks on 4 edges, none short
Final, one corner   +9.4 ps     +4.8 ps     0 routing violations; SLVT 8.6%
==================  ==========  ==========  ==========================================

The hold figure of the final report is a ``scan_in`` port path into a chain's first flop. The
repair, in a session of both corners, saw it above its 6 ps margin because the port budget's
reference register differs there (the latency mixing of CL-5). In the block that port is driven
by the previous tile's lockup latch, half a cycle later, so it is no tile-to-tile hold risk.

Sign-off (``build/signoff/fjc_tile_fast``): SIGNOFF PASS, 27 passed.

==============================  ============  ============
Figure                          Release 1.0   fast-r01
==============================  ============  ============
Period                          677.9 ps      625 ps
Setup WNS at SS, func           +16.4 ps      +9.4 ps
Setup WNS at SS, shift          --            +46.7 ps
Hold WNS at FF, both modes      +8.4 ps       +4.1 ps
Power at the workload, TT       16.81 mW      18.73 mW
Static drop                     0.39%         0.35%
Cell area                       2,308.2 um2   2,328.0 um2
Utilization (own script)        67.7%         68.31%
SLVT share (own script)         6.2%          8.63%
Hold buffers                    719           745
==============================  ============  ============

The drop reads 0.35% against release 1.0's 0.39% at 11% more power. The grid is not the cause.
The special nets of both ``final.def`` are identical (M5 pairs every 2.7 um, M6 pairs every
5.4 um), and sign-off sources both rails alike, at 0.7 V over the same 33 M6 pin shapes with the
same layer resistances (``ir/VDD.tcl``). The average drop rises with the power. The worst drop
is local, on the M1 rail between two M5 straps under the clock tree's root buffers. In release
1.0 the heaviest root, ``clkbuf_0__02995_`` (BUFx24, 46.0 uW), was placed beside the leaf
``clkbuf_leaf_3__02998_`` (BUFx12f, 25.0 uW) in the row at y = 28.08 um, so one 2.7 um rail
segment carried 71.0 uW. In fast-r01 each root has its segment nearly to itself, and the
heaviest segment carries 48.9 uW, the same root alone. Release 1.0's figure came from that one
pair, so the plan's 0.44%, which scaled it by the power, overstates the grade's drop. Figures
from ``report.json`` and ``ir/VDD.log`` and ``ir/VSS.log`` of both sign-off runs. A segment's
load is the sum of ``power/instances.tsv`` over the cells whose rail node in
``ir/VDD.voltage.csv`` lies between the same two straps.

===============================  ===========================  ============================
Figure                           Release 1.0                  fast-r01
===============================  ===========================  ============================
Power per core area (3,436 um2)  4.89 uW/um2                  5.45 uW/um2
Clock tree power                 2.51 mW                      2.78 mW
Average drop, VDD                0.477 mV                     0.531 mV
Heaviest rail segment, VDD       71.0 uW                      48.9 uW
Worst drop, VDD                  2.76 mV, clkbuf_0__02995_    2.08 mV, clkbuf_2_0__f_clk
Worst drop, VSS                  2.59 mV, clkbuf_0__02995_    2.43 mV, clkbuf_0_clk
===============================  ===========================  ============================

The tile's abstract (LEF) is byte for byte release 1.0's.

Top
---

Synthesis at 625 ps gave 7,724 cells (release 1.1: 7,518).

==================  ==========  ==========  ==========================================
Stage               Setup SS    Hold FF     Note
==================  ==========  ==========  ==========================================
Clock tree          -65.1 ps    +1.5 ps     no balance buffer; repair continues at GR
Global route        +2.6 ps     +1.7 ps     overflow 1 track on 1 edge
Final, one corner   +14.9 ps    +3.1 ps     0 routing violations; SLVT 7.1%
==================  ==========  ==========  ==========================================

The worst hold at every step is the delay word capture from ``dly_word[9]`` into
``delay_words``. During the clock tree and global route stages its setup was under the 12 ps that
hold repair keeps in hand, so hold repair left it alone (review finding GR-3). Once routed and
extracted its setup reads +14.9 ps and its hold +3.1 ps. The plan mends a class by hand only when
both are short (hold under 6 ps and setup under 12 ps), so it was left as it stands.

Sign-off (``build/signoff/fjc_top_fast``): SIGNOFF PASS, 29 passed.

==============================  ============  ============
Figure                          Release 1.1   fast-r01
==============================  ============  ============
Setup WNS at SS, func           +16.1 ps      +15.5 ps
Setup WNS at SS, shift          --            +156.7 ps
Hold WNS at FF, both modes      +6.5 ps       +2.9 ps
Power at the workload, TT       331.6 mW      365.9 mW (estimate)
Static drop                     1.30%         1.36% (estimate)
Utilization (own script)        64.87%        64.22%
SLVT share (own script)         11.6%         7.10%
Hold buffers                    595           1,051
Cells in all levels             208,207       210,069
==============================  ============  ============

Power and drop rest on the table macros' typical-only view. The top's abstract and pin order
are byte for byte release 1.0's, and the tile's pin order is release 1.0's.

Own scripts
-----------

- Flat timing (``make flat-fast``): worst setup +9.4 ps (func, SS), worst hold +3.3 ps (func,
  FF) and +3.9 ps (shift, FF), all PASS. Insertion delay 357.3 to 433.3 ps at SS and 230.8 to
  280.0 ps at FF, under the 650 ps cap.
- Boundary table of the grade (``runs/boundary_table_fast.rst``): every class met, the
  tightest hold 9.8 ps into the table's write port.
- Scan shift through every chain of both levels, the four-state reset check of the final
  netlists, equivalence of both final netlists (EQUIVALENT), the floorplan checks, pin orders
  and alignment (0 of 4,974 misaligned): all pass.
- The grade top's views against the port budgets (``doc/budgets_table_1.3.rst``): every margin
  at least zero.

Not done
--------

The thin hold at the delay word capture (+2.9 ps at sign-off) was not mended. A hold ECO on the
routed top, or repair with less setup in hand, would add buffers on ``dly_word``; both need a
new top sign-off and were left for a later run.
