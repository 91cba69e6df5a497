long-r01: the long-table derivative, first layout from synthesis
=================================================================

The derivative's top (Plumbago-FJC plan, section Long-table derivative) was synthesized at
677.9 ps from its patched RTL and laid out by the top's stage scripts with the derivative's
settings (two banks, folded fast XOR arcs in the two-corner stages, layout timing one corner a
session) against release 1.0's tile views. The floorplan came from the width search as the plan
first gave it: bar ends only, channels from 6.706 um. This run went to sign-off before the
plan's review was finished, and its findings went into long-r02 with the review's. Stage
scripts of commit 79acc1a; sign-off run without ``--record``, since the derivative's testbench
had not landed.

Layout
------

Synthesis gave 7,481 cells and 2,641 registers. The floorplan stage placed the pairs at 0/15.066,
24.192/39.690 and 49.680/64.746 um at 46 grid steps, a strip of 6.382 um and a die of 589.140 by
131.760 um.

==================  ==========  ==========  ==================================================
Stage               Setup SS    Hold FF     Note
==================  ==========  ==========  ==================================================
Placement           +6.9 ps     --          ideal clocks; region utilization 30.0%
Clock tree          -12.5 ps    +6.6 ps     top's registers 461.3 ps, tiles' flops 435.1 to 437.5 ps
Global route        +1.4 ps     +6.8 ps     overflow 2 tracks on 2 edges, none short
Final, per corner   +14.3 ps    +4.4 ps     0 routing violations
==================  ==========  ==========  ==================================================

Sign-off
--------

SIGNOFF FAIL, 24 passed (``build/signoff/fjc_top_long``, 13 minutes on 8 cores). Setup +13.8 ps
and hold +6.1 ps, drop 1.21% and 1.28% (estimates), 382.86 mW (estimate), die 77,625 um2 within
its goal. What failed:

- bench, coverage, mutants and gatesim: release 1.1's testbench reads ID 0x464A4301
  (``+test=apb``, ``+test=apb_reset``); the derivative's runs had not landed.
- drc: 48 markers of M5.W.3 in the sampled windows, all at x = 33.135 to 33.471 um::

    fail rule/M5.W.3: 48 of 'M5 horizontal width may not be an even integer multiple of its
    minimum width' at (33.30, 97.98) in fjc_top, (33.30, 98.04) in fjc_top, (33.30, 22.92) ...

  The VSS strap at 32.960 to 33.504 um crosses the west end of the row pieces in pair 1's channel
  (33.092 um, the east halo of ``u_ram_1``), and the via stack from the rails to M7 is clipped
  there to an even multiple of the M5 width: 25 of the grid's M4 to M5 arrays have five cuts
  (``VIA45_1_5_78_78``, M5 0.336 um wide), all at x = 33.303 um, where every other array has
  seven. The block's and the grade's grids have none. The bar-end rule holds (0.29 um at the
  nearest).
- record: no row yet in ``runs/signoff.csv``.

Own scripts
-----------

Floorplan checks passed (utilization 32.28%, 16 macros, alignment 0 of 4,974, 22 channels),
pin order and pin shift, scan shift, the four-state reset check once it compiled the
derivative's package. Flat timing failed at FF in functional mode::

    FIGURE func_ff hold_slack -1.1 ps
    Startpoint: adc_data[77] (input port clocked by clk)
    Endpoint: u_tile_01/u_exchange.samples_a[29]$_DFF_P_

Eleven ADC paths into south tiles 1 and 2 missed by up to 1.1 ps, where the tiles' views gave the
top's repair 6 ps or more. The tiles' flops at FF reach 235.9 to 286.4 ps against 226.9 to
276.1 ps in the block, so the port's reference register launches earlier against them.

Causes and fixes for long-r02
-----------------------------

- Row ends: the floorplan search keeps the straps off the row ends at the macros' halos as well,
  the grid stage stops on a crossing in the top region (seen to stop on this run's floorplan:
  ``VSS strap at 32.960 um crosses the end of row ROW_0_4 at 33.102 um``), and the pin channels
  may be as narrow as 5.842 um so that the width stays at 46 steps.
- Clock balance: the register tree's tap is a BUFx12f (BUFx4f, 12f, 16f and 24 tried on this
  run's placement at the tree stage: 461.3, 447.2, 448.8 and 452.4 ps against 436.4 ps at the
  tiles), and the stage stops if the top's registers trail the tiles' flops by more than 20 ps
  (seen to stop at 25.9 ps on this run's placement).
- Hold into the tiles: repair gives every tile's pins the extra 12 ps of tile 0's.
