top-r06: more hold margin into tile 0
=====================================

Run boundary-r01 read the timing across the tile boundaries class by class on
top-r05, and found the wrap registers of tile 0 with 10.0 ps of hold at FF in
shift mode (11.7 ps functional): ``adc_data`` ports with a 0 ps minimum budget
into registers clocked late in tile 0. This run rebuilds the top from the
clock tree stage with two changes to hold repair, in the clock tree and global
route stages (layout commit 90b4f05):

- 20 ps of hold uncertainty at ``u_tile_00/clk`` in place of 8, for the
  repair's own run, so the paths into tile 0 are padded 12 ps further;
  sign-off's constraints are unchanged;
- 12 ps of setup kept in hand (``-setup_margin 12``). The first build with the
  uncertainty alone (top-r06a) gave the ``dly_word`` paths a third hold buffer
  and left 9.7 ps of setup at SS in the layout's own timing, 2.4 ps in flat
  timing, where the budgets count from a reference register about 7 ps later.

The tile, the floorplan, the grid and the placement are those of top-r05.
A second build from the clock tree with the same inputs gave the same DEF,
netlist and SPEF. The whole sign-off then passed (``signoff run --record``,
since the top's slack moved more than 2% from the recorded figures).

========================================  ============  ============
figure                                    top-r05       top-r06
========================================  ============  ============
verdict                                   PASS          PASS
setup WNS, slow corner                    18.8 ps       16.1 ps
hold WNS, fast corner                     6.4 ps        6.5 ps
die area (goal: at most 72,400 um2)       --            72,160.7 um2
static drop, worst rail (estimate)        1.30 %        1.30 %
DRC markers beyond a stock block's        0             0
cell area                                 1,840.4 um2   1,844.7 um2
top utilization (project check)           64.85 %       64.87 %
SLVT share of the top's cells             11.6 %        11.6 %
flat setup, func SS                       11.7 ps       8.7 ps
flat hold, func FF                        6.4 ps        6.5 ps
wrap register of tile 0, hold FF (flat)   10.0 ps       21.8 ps
========================================  ============  ============

The die-area goal is new in the locked limits; top-r05 was not judged on it.
The worst setup path at SS is still a ``dly_word`` input into the
``delay_words`` registers, through its port buffer and hold buffers, whose
0 ps minimum budget asks for those buffers. Flat timing reads it 7 ps worse
than the top alone. The worst hold, 6.5 ps at FF, is a scan link between two
table registers (QN to SI), which sign-off and flat timing read alike.

The project's own scripts ran on this layout and passed (``make own``): flat
timing at SS and FF in both modes with the boundary classes (run
boundary-r01), scan shift simulation through all 13 chains, the four-state
reset check on the final netlists, equivalence of the final netlist, the
floorplan checks (utilization 64.87%, SLVT 11.6%, 0 misaligned pins of 4,974)
and the pin orders (unchanged). The hand-off read-back of both levels'
constraints passed too (``make handoff``).
