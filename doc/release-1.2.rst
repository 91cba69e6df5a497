========================
Plumbago-FJC release 1.2
========================

Release 1.2 is commit b482751. It recovers power in the tile at the same clock, function, outline
and pins, and gives no timing margin away. The goal was 10% less power per
tile at the testbench's sustained workload, at most 15.13 mW against release
1.0's 16.81 mW. Release 1.2 reaches 16.23 mW, 3.5% less, and the goal stands
open (Plumbago-FJC plan, section Release 1.2 power recovery). The top is
release 1.1's layout unchanged, with the new tile in it, so the block keeps
release 1.1's function.

The recovery
============

The tile's routed layout of release 1.0 goes through a recovery stage
(``flow/tile/power.tcl``, then ``flow/tile/power_fix.tcl`` on the extracted
result; run lp-r01):

- 3,864 combinational and repair cells take a weaker master of the same
  function, width and pins, most of them INVx1 to INVxp33 and NOR2x1 to
  NOR2xp33 on the adder trees;
- 878 LVT and SLVT cells become RVT;
- 82 hold buffers are removed and 179 become HB1xp67;
- the 7,540 nets on changed cells are routed again, and three cells on a path
  that the new wires slowed become SLVT.

Every cell on a path from or to a port, the clock tree, and the registers
keep their masters, so the tile's abstract, insertion delay and views stay as
in release 1.0. A change stays only while the paths through it keep 20 ps of
setup and 12 ps of hold, neither corner's worst slack falls, and its output
slew stays within 100 ps.

Power at the workload, TT, by the breakdown script on each sign-off run
(``make power-breakdown``):

=====================  ==========  ==========  ==========
Class                  1.0         1.2         Saving
=====================  ==========  ==========  ==========
Clock network          2.514 mW    2.518 mW    -0.004 mW
Registers              8.745 mW    8.573 mW    0.172 mW
Combinational logic    4.501 mW    4.191 mW    0.310 mW
Hold buffers           0.258 mW    0.196 mW    0.062 mW
Port buffers           0.618 mW    0.617 mW    0.001 mW
Repair buffers         0.176 mW    0.133 mW    0.043 mW
Tile                   16.811 mW   16.228 mW   0.583 mW
=====================  ==========  ==========  ==========

The measures were not run apart in the release's run, so the saving is given
by class, not by measure. The registers' share comes through the smaller
loads that the downsized cells put on their outputs. About half the
tile, the registers' clock pins, outputs and inputs and the clock pins that
the tree charges, is out of reach of any physical measure.

Two other attempts missed the margins and were not kept: the clock leaves
made smaller (run lp-r02, 1.0 ps of hold lost at FF once routed) and a
rebuild from the placed tile with every cell RVT first (run lp-r03, setup
+7.2 ps and hold +6.8 ps). The recovery plan was reviewed before its first
run (review table, section Release 1.2).

Sign-off
========

==================================  ===================  ===================
Figure                              ``fjc_tile``, 1.2    ``fjc_top``, 1.2
==================================  ===================  ===================
Verdict                             SIGNOFF OPEN         SIGNOFF OPEN
Setup WNS at SS (677.9 ps)          +17.4 ps             +16.1 ps
Hold WNS at FF                      +8.4 ps              +6.5 ps
Power at the workload, TT (goal)    16.23 mW (15.13)     322.3 mW (304.71),
                                                         an estimate
Static drop                         0.39%                as release 1.1
==================================  ===================  ===================

Everything else passed in both runs. The open items, in ``signoff/pending``:

- the tile's power goal, and the top's, which counts each tile at the tile's
  figure;
- the top's levels check, which takes the tile's OPEN run as open.

While these rows stand, ``make release`` runs release 1.2's levels without
the release bars, which would fail them on the open items. Releases 1.0 and
1.1 keep the bars. A clean clone of b482751 ran ``make release`` in one
piece, in 92 minutes on 15 cores: SIGNOFF PASS for releases 1.0 and 1.1 with
the release bars, SIGNOFF OPEN for release 1.2's tile and top on the items
above, every own script on the three tops, and ``make handoff`` with its
read-back. Every sign-off figure equalled the working checkout's (run record
release-1.2). The commits after b482751 up to 3e7c288 add only records and
document wording.

The top's configuration has no frozen table. The frozen check compares a
changed layout with its start, and release 1.2 does not change the top's
layout, so there is nothing for it to judge. The project's own checks
``lp_top_frozen`` and ``lp_top_netlist`` compare the top's DEF and netlist
with release 1.1's byte for byte and pass. (Until the release 1.3 work, the
configuration asked for the frozen check, and three ``tool:`` rows stood in
``signoff/pending`` for it and its goals. They were taken out with the table.)

The tile's frozen check against release 1.0 passed: ports, pins, pin order,
outline, clock tree, logic and placement unchanged but for the 82 removed
hold buffers; 4,479 cells resized, none added or moved, against goals of at
most 9,332 resized, 719 removed, 5,946 added and none moved.

The project's own scripts pass on the top of release 1.2 as on release
1.1's: flat timing at SS and FF in both modes, held by ``make
check-margins-lp`` to release 1.1's worst
setup (+8.8 ps), worst hold (+6.5 ps) and tightest boundary class (hold
+12.5 ps into the table's write port, and +22.6 ps on tile 0's wrap registers
across a tile edge), scan shift through every chain, the four-state reset
check, equivalence of both final netlists with the RTL, the floorplan checks
(tile utilization 66.4%, SLVT 6.1%), insertion delay under 650 ps, and the pin
orders of release 1.0.

Hand-off
========

``make handoff`` writes release 1.2 to ``build/handoff/fjc_tile_lp`` and
``build/handoff/fjc_top_lp``, under the levels' own names, beside releases 1.0
and 1.1. Against release 1.1:

- unchanged: both levels' LEF and pin order (``make handoff`` fails
  otherwise), and the top's netlist and SPEF;
- changed: the tile's GDS, netlist, SPEF and timing models, and the top's GDS,
  which holds the tile, and its timing models, which read the tile's (see
  ``CHANGES.txt`` beside each level).

The top's timing models move by up to 1.6 ps against release 1.1's, since
wires beside the tile's kept port paths were routed again: the output bus's
shortest clock-to-output falls from 498.3 to 496.7 ps at SS and from 308.1 to
307.1 ps at FF, and the ADC bus's setup and hold move by 0.2 ps. Every
interface keeps its budget, with the margins in the table of release 1.2's
top, which ``make budgets-table-lp`` writes.

Release 1.2 also changes how every hand-off constraint file names its
reference register (release 1.2 issue, item 8): the register nearest the
mean clock arrival is now chosen on arrivals rounded to 0.1 ps, the lowest
name among equals. The constraint files of every level and release are
therefore written again with other reference pins and the same budgets, and
the SS files of releases 1.0 and 1.1 now name the same register. Flat timing
uses the same rule, which moved the top's worst setup from 8.7 to 8.8 ps in
release 1.0 and 1.1 alike.

Checksums
=========

From the hand-off of the release's clean-clone run (run record release-1.2;
generated by ``make handoff``, copied here). The working checkout gave the
same files. A rebuild gives the same files but the SPEF, whose header
carries the date, so the SPEF is left out. ``fjc_tile_lp``::

    6f0df4df58a0d092b894dde12438ec742cca01c0832d113704511a0d59af0df2  fjc_tile.gds
    e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  fjc_tile.lef
    05ee0a618a22561750e955c219eca6703cc0c0ccb2b9eeee24beceebc9be2b41  fjc_tile.v
    d97573893a4ae28545a2284b7f60efc406ece1edd50ce1b342a4bc16c9d8d920  fjc_tile_ff.lib
    301ae7a79cc5f1a72859b0abe082b29316b273e35ec48d19afe82438e8534899  fjc_tile_func_ff.sdc
    d77f25d80517738a2eaad3ed037d2849bddf3802a8a26b7d9555cbedcdca793a  fjc_tile_func_ss.sdc
    6acbd6927d645b0da37dead0bd017081889e649bff385713fdd4a1461b53f5f9  fjc_tile_pins.csv
    53bd4d6bf87bbbb90123e66ef8a34c7ad0f98513743e73a6a9bb1883d0798935  fjc_tile_shift_ff.sdc
    dbac2341148384a9bb1f135e7fd7fb9a42b6df60042732a7b9bf23b734d252e8  fjc_tile_shift_ss.sdc
    7c32e3f9370152ab8cd6e0104f0b6329737eea1c028642eb92738413b2278fe5  fjc_tile_ss.lib
    4548417de42bb024093458bca5ca0ab6f4d893297113f3fba0c5470dacd0da73  fjc_tile_tt.lib

``fjc_top_lp``::

    9374b95ab4881242afe236e8ac49064f05ce1dd62ee4a75b713c2951f8a73a32  fjc_top.gds
    4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top.lef
    f08ff5b9040068192a4aab8ade1113a5167cf9a065e2e0f8b75eebb089031e12  fjc_top.v
    c6a6f9ea9815604dc5e4308229f230e4ae3fb42a9a01555b6c4cfed3bfe277c7  fjc_top_ff.lib
    5035ae36cc744195f8d6acb013f194e9f5606a60aee15f3fcc4f71878d27f1f2  fjc_top_func_ff.sdc
    344203cc27b112cb4ea5968ecade54227ab65b47d27d5b4b9f8790f743ec44d9  fjc_top_func_ss.sdc
    48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_pins.csv
    b43ce03cc185ffded39e703b3aac966741accd63637b2bdd4e7ee1c8b6a2ad19  fjc_top_shift_ff.sdc
    0078a3fcd5c9723ba203125a9db5022e2b0bcb3a4cab60d01bdeb91f82506901  fjc_top_shift_ss.sdc
    6f56900f52e663b48ef27afe8abd34c06167a093eb4b163f01463c120f8b4781  fjc_top_ss.lib
    3e875acdd248171e1688dbd34a5b48bba25ea5d7284f683115fc61a6e06a318a  fjc_top_tt.lib

Known limitations
=================

- The power goal is not met (16.23 mW against 15.13 mW), and the block's
  figure follows from it.
- The clock tree above the leaves and the 3,039 cells on port paths were not
  worked on, so that the frozen top keeps its timing.
- The recovery stage has no early sign-off, since it resizes cells in place
  on a routed layout.
- Figures through the table macros, the block's power among them, are
  estimates from their typical-only view.
- The limitations of release 1.1 stand (Plumbago-FJC release 1.1, section
  Known limitations).
