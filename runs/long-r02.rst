long-r02: the long-table derivative, row ends, clock tap and hold margin
=========================================================================

The second run of the derivative, with every fix that long-r01 and the plan's review (LT-6 to
LT-12) called for before layout, and the derivative's testbench. Layout from the placement of the
same synthesis; stage scripts of commit 4e8960f. Sign-off without ``--record`` first, then with
it on the same layout (commit 59f93a0, ``build/signoff/fjc_top_long``).

What changed
------------

- Floorplan: the width search keeps the M7 straps off the row ends at the macros' halos as well
  as off the bar ends, with pin channels from 5.842 um. At 46 steps the pairs stand at
  0/14.634, 23.760/37.962 and 50.112/64.314 um (channels 6.274, 5.842 and 5.842 um), a strip of
  6.814 um. Die and pins as in long-r01.
- Grid stage: stops on a strap across a row end in the top region. The grid now has no clipped
  array (no M4 to M5 array of fewer than seven cuts).
- Clock tree: the register tree's tap is a BUFx12f (setting ``REGION_TAP``), and the stage stops
  if the top's registers trail the tiles' flops by more than 20 ps.
- Hold repair in the tree and global route stages: every tile's clock pin gets the 20 ps of hold
  uncertainty of tile 0's (setting ``TILE_HOLD_MARGIN``).

==================  ==========  ==========  ==================================================
Stage               Setup SS    Hold FF     Note
==================  ==========  ==========  ==================================================
Placement           +4.6 ps     --          ideal clocks; region utilization 29.7%
Clock tree          -34.9 ps    +7.4 ps     top's registers 444.8 ps, tiles' flops 434.7 to 437.8 ps
Global route        +22.5 ps    +7.1 ps     overflow 5 tracks on 5 edges, none short
Final, per corner   +30.6 ps    +4.2 ps     0 routing violations; top's registers 3 ps after the tiles'
==================  ==========  ==========  ==================================================

The tree stage's setup miss, before its repair, was on paths that the repair and global route
closed. Release 1.0's and 1.3's tops, rebuilt with the changed stage scripts, came out byte for
byte as before (their later stages did not run again).

Sign-off
--------

SIGNOFF PASS with ``--record`` (30 items; frozen, antenna, rebuilt and faults not applicable).
The deck checks 166 of the die's 826 windows a run; a second draw (``--only drc --seed 11``, in
``build/signoff/fjc_top_long.drc_seed11``) passed as well.

====================================  ==============  ==============
Figure                                long-r01        long-r02
====================================  ==============  ==============
Setup WNS at SS                       +13.8 ps        +33.9 ps
Hold WNS at FF                        +6.1 ps         +4.4 ps
DRC in the sampled windows            48 markers      0
Static drop, VDD and VSS (estimates)  1.21%, 1.28%    1.14%, 1.29%
Power at the workload, TT (estimate)  382.86 mW       382.98 mW
Die area                              77,625 um2      77,625 um2
Cell area                             1,928.1 um2     1,943.5 um2
====================================  ==============  ==============

The block reads 331.6 mW. The rise is the table: the macros' lines of the power report sum to
69.9 mW against 35.0 mW in the block, and the configuration adds 2 mW a macro on top, which
rests on no view of the macro's own.

Own scripts
-----------

- Flat timing at SS and FF in both modes passed: setup +16.4 ps (inside a tile, as in the block)
  and hold +4.4 ps at FF, functional and shift, from ``scan_in[12]`` into the first flop of the
  top's APB chain (``u_apb.read_q[16]``). The ADC paths of long-r01 now keep hold. The
  boundary table of the derivative is ``runs/boundary_table_long.rst``. Its tightest classes are
  hold into the table macro's write port (12.8 ps) and read port (18.2 ps) and into tile 0's wrap
  register (19.4 ps), and setup of the ADC feedthrough (67.1 ps). The table read data keeps
  261.9 ps of setup (314.2 ps in the block), and the ``blk_valid`` broadcast 188.1 ps (158.3 ps).
- Insertion delay 364.7 to 443.2 ps at SS.
- Floorplan checks: utilization 32.50% (31 +/- 3), sixteen macros in their bank pairs, alignment 0
  of 4,974, channels at most 10 um, SLVT within 28%; pin order of release 1.0 with the south and
  north pins moved by 41.472 um.
- Scan shift through every chain, the four-state reset check on the RTL and the final netlist, and
  equivalence of the final netlist to the derivative's RTL passed.
