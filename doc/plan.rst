=================
Plumbago-FJC plan
=================

Plumbago-FJC corrects the sampling jitter of one polarization in the receive
path of a 400G coherent DSP. It sits between the ADC deskew block and the
equalizer, and the chip has two of them. Every cycle of the 1.475 GHz core
clock it takes a block of 48 complex samples, gives each sample its own
fractional delay with a cubic Lagrange Farrow interpolator, and passes 48
results on, which is 70.8 GS/s. A sample's delay is the delay word of the
timing-recovery loop plus that sample's entry in a measured jitter sequence,
held in an on-chip table. The ports, registers and the exact function are in
Plumbago-FJC interface. This note covers how the macro is built, clocked,
tested and laid out, and derives its sizes and budgets.

Structure
=========

We build one tile and place it sixteen times. The top holds everything that
the tiles share.

.. list-table::
   :header-rows: 1
   :widths: 40 8 26 26

   * - Unit
     - Level
     - Cells, planned
     - Cells, synthesized
   * - Window select with the neighbour exchange
     - tile
     - 20,000 a tile together
     - 12,610 a tile together (2,988 registers, 1,908.6 um2)
   * - Coefficient-product array (sub-filters C0 to C3)
     - tile
     -
     -
   * - Horner evaluator
     - tile
     -
     -
   * - Jitter table (eight ``fakeregfile_128x64``) and its pointer
     - top
     - 16,000 together
     - 7,881 together (2,636 registers, 1,163.1 um2)
   * - Delay formation and pre-skew
     - top
     -
     -
   * - APB3 registers and the clock crossings
     - top
     -
     -

The synthesized figures are those that the sign-off runs tile-r05 and top-r05
report. The top's count leaves out the tiles and the table macros. Sixteen
tiles and the top come to 16 x 12,610 + 7,881 = 209,641 cells, against the
336,000 of the plan, so a tile came to 63% of its planning figure and the top
to 49%. The function is complete at S = 3, and no logic was removed or added
to reach a size. The floorplan below is sized from these figures.

Tile p (0 to 15) handles samples 3p, 3p + 1 and 3p + 2. It is instantiated
without a parameter override and learns its position from the strap
``tile_index``, which the top ties. The strap decides the row, which edges
face the predecessor and the successor, and whether the tile is one of the two
ends of the ring.

The sizing parameter is ``SAMPLES_PER_TILE`` (S) in ``fjc_pkg``. Throughput is
sixteen samples per cycle for each sample per tile, and every bus width
follows from S. The table fixes S at 3. With S = 2 a row holds 32 entries and
128 rows hold 4,096 samples, short of the 6,144 that the sequences need. With
S = 4 a row needs 64 entries of 10 bits every cycle, and eight 64-bit macros
deliver at most 48.

Arithmetic formats
==================

The equations are in Plumbago-FJC interface, section Arithmetic. The
coefficients are those of a cubic Lagrange interpolator through the taps at
offsets +1, 0, -1 and -2, in units of 1/256. The exact values -1/3 and 1/6
round to -85/256 and 43/256. Every row of coefficients sums to zero, so a
constant input passes unchanged at every ``mu``.

- C0 is the tap x0 itself (8 bits). C1, C2 and C3 reach magnitudes of 65,280,
  65,280 and 43,605, and are kept exact in 17 bits.
- Each Horner state has 12 bits, of which 2 are fraction bits (Q10.2). The
  three steps shift right by 14, 8 and 8, which gives that format from the
  products' units of 2^-16 and 2^-10.
- The interpolating cubic overshoots the input range between full-scale
  samples of opposite sign. Exhaustive evaluation over the 16 corners of the
  tap range and all 256 values of ``mu`` gives h1 within -1020 to 1020 (-255
  to 255 samples), h2 within -1148 to 1147 (-287 to 286.75 samples) and h3
  within -640 to 635 (-160 to 158.75 samples). The worked example reaches
  h2 = 286.75 samples. A 12-bit state with 3 fraction bits (Q9.3) would end
  at 255.875 and wrap there, so we keep 10 integer bits and give up the third
  fraction bit.
- The output has the input's LSB (unity gain). Its two extra bits hold the
  overshoot: y stays within -160 to 159, so the saturation to -512 to 511 never
  acts, though it is built as the specification asks.
- The additions are 25 bits wide in the first step (at most 16,711,680) and
  20 bits in the second and third (at most 521,220 and 423,812).

Pipeline
========

Block b is sampled at edge e0. Its results leave the J register at e12 and
are sampled by the receiver at e13, which gives the interface's LATENCY of 13
cycles for every sample. The specification allows 14, so one stage is in
reserve for a path that placed timing shows. Using it changes LATENCY, and the
interface, model and testbench with it.
The built design did not need it, since both levels meet setup at SS in
sign-off (runs tile-r05 and top-r05).

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Loads at
     - Contents
   * - A
     - e0
     - Own three samples from ``adc_data``
   * - B
     - e1
     - The same samples, so that A can take block b + 1. The exchange
       registers load beside B.
   * - C
     - e2
     - Own samples, two from the predecessor, two from the successor, and the
       own delay slot (the delay-bus register)
   * - D
     - e3
     - Four taps for each of the six real channels, chosen by k
   * - E, F
     - e4, e5
     - C0 to C3 of each channel, exact
   * - G1, G2
     - e6, e7
     - First Horner step: products in carry-save form with the addend, then
       the carry-propagate add and the cut to 12 bits (h1)
   * - H1, H2
     - e8, e9
     - Second step (h2)
   * - I1, I2
     - e10, e11
     - Third step (h3)
   * - J
     - e12
     - y rounded and saturated, in registers along the tile's north edge

A single-stage Horner step (a 12 by 8 multiply, its addend and a 20-bit
carry-propagate add) comes to about 74 + 34 + 280 + 255 + 30 = 673 ps in LVT at
SS before wires, against about 624 ps after uncertainty and derates. Making
all the multipliers SLVT would put about 39% of a tile's cells in SLVT,
against the 28% cap. Each step therefore takes two stages.

Valid chain and clock gating
----------------------------

A, B and C load every cycle without reset. From D on, the data registers are
clock gated by the valid of the block that enters them, through the wrapper
``fjc_clock_gate``. The valid chain itself runs every cycle and is reset
synchronously, so an idle cycle always clears it. A gated valid register would
hold ``out_valid`` high and repeat a block.

At e3, when D loads block b, the valid of block b - 1 is still in D's valid
register, block b's is in C's and block b + 1's in B's. Tile 0 zeroes its
predecessor taps when block b - 1 was not valid, and tile 15 its successor taps
when block b + 1 was not valid. Only these two tiles reach outside the block.

Neighbour exchange
==================

The tiles form the ring 0, 1, ..., 15, 0. Tile p needs samples 3p - 2 and
3p - 1 from its predecessor and samples 3p + 3 and 3p + 4 from its successor.
Each edge of the tile has an exchange pair (``xw``, ``xe``, ``xn``, ``xs``, 32
bits each way, lower-numbered sample in bits 15:0). The sender loads each
edge's register at e1 from A's output: its first two samples toward the
predecessor and its last two toward the successor. The receiver's C register
takes them at e2 through a static 4:1 edge select. The transfer is one
register-to-register cycle across the boundary, and no stage is spent on it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tiles
     - Predecessor
     - Successor
   * - 1 to 6
     - west
     - east
   * - 0
     - north (tile 15, wrap)
     - east
   * - 7
     - west
     - north (tile 8)
   * - 8
     - south (tile 7)
     - west
   * - 9 to 14
     - east
     - west
   * - 15
     - east
     - south (tile 0, wrap)

The wrap pair carries the one-block offset between the ends of the ring. Tile
0's register toward tile 15 loads from the ``adc_data`` pins (A's input), so at
e1 it holds block b + 1, whose first two samples are tile 15's successors of
block b. Tile 15's register toward tile 0 loads from B's output, so it holds
block b - 1, whose last two samples are tile 0's predecessors. Loading either
from the stage that the other pairs use would put the wrap one block off.

The north and south pairs of columns 1 to 6 face each other and are wired, but
not selected. Exchange inputs that face the die's edge or the top region are
tied to zero at the top.

Delay bus
=========

The top forms all 48 delays in one cycle and sends them east on two buses,
one for each row. Slot h of a row's bus (27 bits, three 9-bit delays) belongs
to the tile h hops from the top: tile h in the south row, tile 15 - h in the
north row. Each tile registers the whole bus as it passes, keeps slot 0 as its
own delays and sends slots 1 to 7 on as slots 0 to 6. The top delays slot h by
7 - h cycles before launching it, so every tile holds its own slot in the same
cycle.

- Each tile has 216 bus flops, of which 27 hold its own delays and 189 pass
  the rest on. ``dly_in`` has 216 bits and ``dly_out`` 189, and the top ties
  the unused eighth slot of the tiles after the first in each row.
- The pre-skew holds 27 times (7 + 6 + ... + 0) = 756 flops for each row, 1,512
  in all.
- A combinational bus through eight tiles would pass 16 port buffers in
  series, about 45 ps each at SS (BUFx4, RVT), which is 720 ps against a
  678 ps cycle. The registered hop costs flops but no time.

Leads
-----

The delay word and the strobe are captured in registers at the west edge.
With t the edge that samples them:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - t
     - ``dly_word`` is captured when ``dly_valid`` is 1, and the strobe is
       captured
   * - t + 1
     - The pointer goes to row 0 after a strobe, and otherwise steps or wraps.
       A new configuration is taken here when the pointer goes to 0.
   * - t + 2
     - The eight macros read the pointer's row (their read register)
   * - t + 3
     - The read data is registered, or zero when the pass has JITTER_EN = 0
   * - t + 4
     - The 48 delays are formed and registered (the formation edge f)
   * - f + 1 to f + 8
     - Slot h passes 7 - h pre-skew registers and h + 1 tile registers, 8 in
       all, so every tile holds its own delays from f + 8

A tile holds its delays in stage C, which loads at e2 of the block that uses
them. So f + 8 = e2, and a formation edge f serves the block at e0 = f + 6.

- The first formation that uses a word captured at t is at t + 1, and serves
  the block at t + 7. This is DLY_LEAD.
- A strobe at t puts row 0 into the formation at t + 4, which serves the block
  at t + 10. This is SYNC_LEAD. After a wrap at edge w, row 0 serves the
  block at w + 9, so a pass that begins at slot c takes its configuration at
  edge c - 9.

The pointer advances every cycle, valid or not. The jitter belongs to the
sample clock, which runs through a gap in ``adc_valid``, and the deskew block
delivers a gap-free stream while it is locked. The system strobes again after
a gap. A pointer that followed ``adc_valid`` would need the valid about nine
cycles before the block, which would cost at least 18 cycles of latency.

Jitter table
============

Eight ``fakeregfile_128x64`` macros hold the table, each behind the wrapper
``fjc_table_ram``, with the write port on ``pclk`` and the read port on
``clk``. All eight read the same row in every cycle, so a row holds the 48
entries of one block. Entry n of a row lies in macro n / 6 (integer division),
slot n mod 6, bits 10(n mod 6) + 9 to 10(n mod 6) of the word. Bits 63:60 are
unused. Macro m therefore holds the entries of tiles 2m and 2m + 1. APB writes
one entry at a time with the macro's bit mask. The write port (enables, row,
slot and value) is registered in the APB block, so the macros write on the
``pclk`` edge after the one that completes the transfer, and the APB reset
reaches the write enables only through that register.

Sequences are whole rows, 1 to 128 of them, which is 48 to 6,144 samples in
steps of 48. A measured sequence of period P is loaded unrolled to the least
common multiple of P and 48, so a period whose multiple exceeds 6,144 is not
supported (131 samples, for one, would need 6,288). Whole rows keep one read
per macro per cycle.

The kit's Verilog model of the macro has the wrong ports, so the project
writes its own from the Liberty view. That view is typical only, so every
timing figure through the macros is an estimate, and timing derates the
macros by 10%.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 677.9 ps (1.475 GHz)
     - 10 ns
     - Core, tiles and the table's read port
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB registers and the table's write port

``pclk`` is asynchronous to ``clk``. Setup is checked at SS (0.63 V, 100 C),
and hold at SS and FF. The uncertainty is 20 ps for setup and 8 ps for hold,
with 5% on-chip variation early and late on cells and nets. In ``func``,
``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``
both clocks run at 100 MHz, ``test_mode`` is held at 1, and ``scan_en`` is
timed, so that both the shift and the capture pulse are checked. Capture
pulses ``clk`` and ``pclk`` one at a time, never together, so the register
crossings between them keep their functional bound and have no hold check in
``shift`` either. The integration notes state this to the tester, and the
scan shift simulation captures that way.

Clock tree
----------

Insertion is at most 650 ps to every flop, measured flat across the
hierarchy, so that the macro balances with the clock trees of the deskew block
and the equalizer.

The tile's ``clk`` pin is on its west edge at mid height, so both rows sit
the same distance from the trunk. The top's tree starts at the ``clk`` port on
the west edge, level with the central channel, and runs east along that
channel as a binary tree with its buffers in the channels. Each leaf stands
where the central channel crosses a column channel and drives the two tiles of
that column. The top's own registers and the macros' ``rclk`` hang on a
separate tree below the node that serves columns 0 and 1.

The top's tree is balanced to the tiles' flops, not to their pins. Each tile
pin is driven earlier by the tile's own insertion at that corner, and the
top's flops and the macros' ``rclk`` are delayed to the same arrival. The tile's
own tree is kept short to leave the top room to balance.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arrival of ``clk``, ps
     - SS
     - FF
   * - Tile ``clk`` pin to the tile's flops, mean (tile-r05)
     - 138.5
     - 84.4
   * - Top's flops, mean (top-r06)
     - 381.1
     - 242.1
   * - Tiles' flops, mean of each tile (top-r06)
     - 377.3 to 381.3
     - 243.9 to 247.1
   * - Macros' ``rclk`` (top-r06)
     - 381.8 to 388.7
     - 241.8 to 247.7
   * - Every flop, flat (top-r06)
     - 349.6 to 427.9
     - 221.4 to 276.0
   * - Limit
     - 650
     - 650

The tiles' figures at the top are the arrival at each tile's ``clk`` pin plus
the tile's mean insertion from its timing views for that corner. The flat
row comes from the project's flat timing script, which reads both levels'
final netlists and parasitics and measures every flop, latch and macro clock
pin of the sixteen tiles and the top. The latest arrival leaves 222.1 ps of
the 650 ps at SS. Port registers at both levels must lie within 5% of the
period (33.9 ps) of their level's mean arrival. Sign-off measured 5.0 ps in
the tile (tile-r05) and 3.3 ps in the top (top-r06) at SS.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Crossing
     - Scheme
   * - CTRL and SEQ_LEN to the core
     - An 8-bit holding register {JITTER_EN, ROWS_M1}, loaded only while the
       crossing is idle, and a four-phase request and acknowledge. The core
       takes the held bus when it sees the request rise. A write made while
       busy is marked pending and sent after the acknowledge.
   * - STROBE_SEEN and SAT_SEEN to APB
     - Set-only flags in the core, passed to ``pclk`` as levels
   * - Clear of a flag
     - A four-phase request and acknowledge for each flag. An event in the
       cycle of the clear wins.
   * - Reset state of each domain
     - A level passed to the other domain, which resends the configuration
       (APB side) or holds the flags at 0 (core side)
   * - Table
     - The two-clock macro itself
   * - ``rst_n``, ``presetn``
     - A reset synchronizer in each domain, asserted asynchronously and
       released on the second edge of its clock

Every synchronizer has two flops and stands behind ``fjc_sync``, and the
reset synchronizers behind ``fjc_reset_sync``. The held configuration is
stable for a whole ``pclk`` cycle after the request rises, far longer than the
synchronizer takes, so the bus needs no stages of its own. Paths between the
clocks are bounded to one core period with the clock latency ignored, and
their hold is not checked. The earlier design with toggles lost events two
core cycles apart and, after a reset of one domain alone, the configuration
depending on the number of writes. Levels and handshakes avoid both.

Scanned flops have no asynchronous reset in the kit, so every control flop
resets synchronously from its domain's synchronized reset, and datapath
registers have no reset. Only the two flops in each reset synchronizer use an
asynchronous reset, and they are not scanned. Under ``test_mode`` the
synchronizer is bypassed, so that scan capture controls the reset.

The bypass select is built from kit cells (an ``AO22x2`` and an ``INVx2``)
inside ``fjc_reset_sync``. Written as RTL, it was merged by synthesis into an
``OA222`` with a consensus term, which joined the raw ``presetn`` to the APB
registers and the table's write enables while ``test_mode`` was low. The
crossing check of run top-r03 found 210 such paths, and passed in top-r04.

The minimum reset length, four ``pclk`` periods and at least 40 ns, covers the
synchronizers, the crossing of each domain's reset state, and the flush of the
delay pipeline and pre-skew to zero delays, which takes 13 core cycles (under
9 ns).

Test
====

Full scan, with every clock gate on ``ICGx2_ASAP7_75t_L`` behind
``fjc_clock_gate`` and its test enable on ``test_mode``. ``scan_en`` and
``test_mode`` reach the tiles as unregistered buffered nets. A register on
them would keep the tiles shifting through the capture pulse, and under full
scan would shift pattern bits itself.

Each tile has four chains of 747 flops, ``scan_in`` on its west edge and
``scan_out`` on its east edge. Every chain leaves the tile through a lockup
latch (``DLLx1_ASAP7_75t_L``) that holds the data for half a cycle, so that
the tiles' separately built trees cannot break hold in shift. The chains of a
row pass through its eight tiles by abutment. The RTL ties ``scan_out`` low,
and the flow swaps in the scan flops and stitches the chains by location after
a first placement. No chain ends on a synchronizer's first stage, and the four
flops of the two reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 10 40 18 16 16

   * - Chains
     - Contents
     - Flops each
     - ``scan_in``
     - ``scan_out``
   * - 0 to 3
     - South row, tiles 0 to 7 in turn
     - 5,976
     - west, into tile 0
     - east, from tile 7
   * - 4 to 7
     - North row, tiles 15 to 8 in turn
     - 5,976
     - west, into tile 15
     - east, from tile 8
   * - 8 to 11
     - The top's ``clk`` flops
     - 639, 638, 639, 638
     - west
     - east
   * - 12
     - The top's ``pclk`` flops
     - 78
     - west
     - east

The chain lengths are those of the routed tile of run tile-r05 and the routed
top of run top-r05, as the project's floorplan check traces them. A row chain
also passes eight lockup latches. The scan shift simulation flushes every
chain, and then loads, captures and unloads, so that a late ``scan_en``
shows. At a top it captures with a pulse of ``clk`` and then one of ``pclk``,
and checks each flop against its D before its own clock's edge.

Floorplan
=========

All sixteen tiles are placed R0 in two folded rows of eight. Column c holds
tile c in the south row and tile 15 - c above it, so logical neighbours abut,
and the two ends of the ring meet in column 0. The top region lies at the
west end. The figures in this section are those of the routed tile of run
tile-r05 and the routed top of run top-r05.

Grid
----

A tile origin must keep the tile's cells on the fin grid (27 nm) and the gate
grid (54 nm), and its pins on the top's tracks on M4 to M7 (48 nm on M4 and
M5, 64 nm on M6 and M7, so 192 nm in common). Tile origins therefore lie on a
1.728 um grid, the least common multiple of the three.

Tile
----

The first synthesis gave 1,908.6 um2 of cells. The scan flops add 217.8 um2,
a buffer at every port 66.1 um2, and the taps about 651 cells, which fills
64.4% of the core below. The clock tree, hold buffers and repair then add
about 6% (run tile-r04 went from 68.0% at the floorplan to 71.9% routed), so
the core is sized to start near 64% and to end near 68%.

- Core: 1,086 sites by 217 rows, 58.644 by 58.590 um (3,436.0 um2), close to
  square.
- Die: 58.644 by 59.130 um. One empty row height above and below the core
  lets the vertical supply straps end short of the north and south pins.
- Routed (tile-r05): 14,590 cells without taps and fill, 2,308.2 um2, and a
  utilization of 67.7% with the taps.

The floorplan stage stops when a netlist would fill the fixed core outside 61
to 67%, because the top's floorplan rests on the tile's outline.

Pitches and die
---------------

The column pitch is the smallest multiple of 1.728 um that leaves a channel
of at least 4 um, and the row pitch the smallest that leaves at least 6 um for
the central channel, which carries the clock trunk and the broadcast nets.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Extent
     - um
   * - Top region (22 grid steps)
     - 38.016
   * - Eight columns (7 x 63.936 + 58.644)
     - 506.196
   * - East strip
     - 3.456
   * - **Die width**
     - **547.668**
   * - South strip
     - 3.456
   * - Two rows (65.664 + 59.130)
     - 124.794
   * - North strip
     - 3.510
   * - **Die height** (488 row heights)
     - **131.760**

- Column pitch 63.936 um (37 steps), which leaves channels of 5.292 um.
- Row pitch 65.664 um (38 steps), which leaves a central channel of
  6.534 um.
- Column 0 starts at x = 38.016 um, the south row at y = 3.456 um and the
  north row at y = 69.120 um, all on the 1.728 um grid.
- The die is 547.668 by 131.760 um (72,160.7 um2), and the outline is
  4.16:1.

The die follows from the utilization targets. The tile's core is sized for
68% after routing, the pitches add the least channels on the grid, and the
top region is the narrowest on the grid in which the top's synthesized cells
and their scan twins (1,355.0 um2) fill 62% of what the macros and halos leave
free. That gives 36.694 um, rounded up to 38.016 um.

Both channels are under the specification's 10 um, and the project's channel
check finds every origin on the grid. The strips hold the port buffers. The
standard-cell rows stop one row height short of the south and north die
edges. A rail on the die's edge lies half outside it, the grid places no vias
there, and the cells of the edge rows then hang on a bare M2 rail (2.22% of
static drop in run top-r03).

Top region
----------

The eight macros are 8.36 by 33.6 um each. Three stand along the south edge
of the top region and three along its north edge, both rows flush with the
die's edge, and the last two stand as a pair against the west edge, midway
up. The first two macros of each row form a facing pair (MY beside R0) whose
pins, all on one long edge, face a common pin channel of 6.706 um. The hold
buffers that the macro inputs need take 4.536 um of it. The rest keeps every
M7 strap clear of the ends of the macros' M4 supply bars, since a strap
across a bar's end leaves a clipped via stack whose M5 pad breaks the M5
width rule (248 markers in the first sign-off of run top-r05). The grid stage
stops if a strap crosses a bar's end. The third macro of a row stands behind
its neighbour's pinless back and turns its pins east, to the cells. Every
macro has a halo of 0.54 um.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Place
     - Macros
     - x (um)
     - y (um)
   * - South row
     - 0, 1, 2
     - 0, 15.066, 24.192
     - 0
   * - Middle pair
     - 4, 3
     - 0, 15.066
     - 49.056
   * - North row
     - 5, 6, 7
     - 0, 15.066, 24.192
     - 98.160

- Macro m holds the entries of tiles 2m and 2m + 1, so each macro stands on
  the side of the tile row that it serves.
- The third macro starts on the 0.432 um grid common to the sites and the M2
  to M5 tracks, so that it meets the tracks as the first does. The second
  stands 0.378 um past a point of that grid, where its pins met the tracks in
  run top-r04. Placed on the site grid alone, the pins of a second pair left
  the router 1,553 violations (run top-r01), and off that phase 412 (run
  top-r05). Every row stands on the M4 pitch in y.
- A row of three macros with its halos is 33.632 um wide, so the cells set
  the region's width. A row of four set it at 44.928 um in run top-r04, and
  the top's utilization at 47.1%.
- The middle pair stands behind the west pins, which are therefore on M6 and
  run over the macros. The clock tree's root stands just east of the pair.

The formation adders and the pre-skew lines fill the bands between the
macros and end at the region's east edge, where the south bus leaves for
tile 0 and the north bus for tile 15.

Utilization
-----------

- **Tile:** the tile's cells and taps over its core, 68%. The project's check
  reads 67.7% (tile-r05).
- **Top:** the top's own cells over the free area of the top region, 62%. The
  free area is the region west of column 0 less the macros and their halos.
  The channels and strips hold only repeaters, ties and port buffers, and are
  left out. The project's check reads 64.87% on the routed top (2,491.9 um2
  of free area, run top-r06; 64.85% in top-r05), within its window of 3
  points around the target but only 0.13 points inside it. The placement stage reads
  62.5%, and the tree, hold buffers and repair add the rest. The next step of
  the region's width on the origin grid, 39.744 um, would read about 59%.

The whole-die figure, which counts the macros and tiles as used, says nothing
about the top's own cells.

Pin plan
--------

Pins on the west and east edges of the tile are on M4, and pins on its north
and south edges on M5. Every inter-tile and feedthrough pin has its partner
on the same layer and track. With the tile origins on the grid above, that
holds when these pairs share a coordinate inside the tile:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Pin
     - Partner
     - Common
   * - ``xw_in[i]``
     - ``xe_out[i]``
     - y
   * - ``xw_out[i]``
     - ``xe_in[i]``
     - y
   * - ``dly_in[i]``, i < 189
     - ``dly_out[i]``
     - y
   * - ``scan_in[i]``
     - ``scan_out[i]``
     - y
   * - ``adc_data[i]``, i < 48
     - ``ft_out[i]``
     - x
   * - ``ft_in[i]``
     - ``out_data[i]``
     - x
   * - ``xs_in[i]``
     - ``xn_out[i]``
     - x
   * - ``xs_out[i]``
     - ``xn_in[i]``
     - x

``clk``, ``rst_n`` and ``blk_valid`` are on the west edge at mid height, with
``tile_index``, ``scan_in``, ``scan_en`` and ``test_mode``. The ADC and
feedthrough pins sit under the samples they carry. Every M5 track within two
pitches of a vertical supply pair is left empty on both edges, because a pin
beside a pair leaves its wire no room to turn (14 router violations in run
tile-r01).

At the top, the ADC pins of column c's two tiles lie on the south edge under
column c, and the output pins of those tiles on the north edge above it, all
on M5. The south tile takes its own samples and carries the north tile's
samples up through its feedthrough (``ft_in`` to ``ft_out``). The north tile
carries the south tile's results up to the north edge the same way. Twelve of
the 60 feedthrough bits of a south tile are unused and tied. ``out_valid``
comes from tile 15. The delay word, the strobe, APB, clocks, resets,
``scan_in``, ``scan_en`` and ``test_mode`` enter on the west edge on M6, over
the middle macro pair, and ``scan_out`` leaves on the east edge on M4. The
project's alignment script counts 0 misaligned pins in 4,974 connections
between tiles (top-r05).

Timing budgets
==============

Budgets count from the mean clock arrival at the registers of the level. The
top's tree is balanced to the tiles' flops, so a tile's budgets and the top's
meet on one arrival. A cycle leaves 677.9 - 20 = 657.9 ps for logic, wires and
setup. Every minimum delay is 0, so each side closes hold alone as though the
data reached the pin at the mean clock arrival. The sender's own clock to
output at FF covers the skew between two tiles, and flat timing across the
hierarchy at FF is to check it. The same budgets hold in ``shift``, where the
10 ns period leaves them far from binding.

Tile budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Port
     - Budget (ps)
     - Mode
   * - ``xw_in``, ``xe_in``, ``xn_in``, ``xs_in``, ``dly_in``
     - in 270
     - both
   * - ``xw_out``, ``xe_out``, ``xn_out``, ``xs_out``, ``dly_out``
     - out 400
     - both
   * - ``adc_data``
     - in 415
     - both
   * - ``out_data``, ``out_valid``
     - out 450
     - both
   * - ``ft_in`` to ``ft_out``
     - at most 100
     - both (combinational)
   * - ``blk_valid``, ``rst_n``
     - in 400
     - both
   * - ``scan_en``
     - in 400
     - held at 0 in ``func``, timed in ``shift``
   * - ``test_mode``
     - in 400
     - held at 0 in ``func`` and 1 in ``shift``
   * - ``tile_index``
     - at most 677.9
     - both (static, no hold check)
   * - ``scan_in``
     - in 470
     - both
   * - ``scan_out``
     - out 200
     - both

Exchange and delay bus
~~~~~~~~~~~~~~~~~~~~~~

The path runs from the sender's register through its output buffer, its pin,
a channel of 5 to 7 um and the receiver's input buffer to the 4:1 edge select
and the C register. The delay-bus hop is the same path without the select. An
output budget and its partner's input budget fit one cycle when their sum is
at least 657.9 ps plus the channel, for which we allow 12 ps (about 3 ps on
M5). The sender gets 400 ps out and keeps 257.9 ps for its clock to output
and buffer. The receiver gets 270 ps in and keeps 387.9 ps for its buffer, the
select and setup. The sum is 670 ps, which leaves the channel 12.1 ps. The
receiver has the larger share because the exchange is the path that the
specification names as the main risk, and the select sits on its side.

Feedthroughs and ports
~~~~~~~~~~~~~~~~~~~~~~

The ADC path to a north tile passes the south tile's feedthrough, and the
output path of a south tile passes the north tile's. The top keeps 40 ps on
each side for its LVT port buffer in the edge strip and its wire to the tile
pin, the feedthrough gets 100 ps and the row channel 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ADC path to a north tile
     - ps
   * - Outside (ADC input delay)
     - 270
   * - South strip port buffer and wire to the south tile
     - 40
   * - South tile feedthrough
     - 100
   * - Row channel
     - 5
   * - North tile, pin to the A register's setup
     - 242.9
   * - Uncertainty
     - 20
   * - Cycle
     - 677.9

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Output path of a south tile
     - ps
   * - J register, clock to the ``out_data`` pin
     - 207.9
   * - Row channel
     - 5
   * - North tile feedthrough
     - 100
   * - North strip port buffer and wire to the pin
     - 40
   * - Outside (output delay)
     - 305
   * - Uncertainty
     - 20
   * - Cycle
     - 677.9

- ``adc_data`` in 415 = 270 + 40 + 100 + 5, the north tile's case. A south
  tile sees only 310.
- ``out_data`` and ``out_valid`` out 450 = 305 + 40 + 100 + 5, the south
  tile's case. A north tile needs only 345. The J registers sit in a strip of
  rows at the tile's north edge, and the feedthrough and port buffers on these
  paths are LVT.
- ``ft_in`` to ``ft_out`` is a plain delay bound of 100 ps with no clocked
  budget. The same bits carry ADC samples in a south tile and results in a
  north tile, and one pair of input and output delays would need at least 310
  in and 345 out, which leaves the feedthrough 2.9 ps. The worst feedthrough
  at SS is 61.2 ps (tile-r05).

Broadcasts and strap
~~~~~~~~~~~~~~~~~~~~

``blk_valid`` and the synchronized ``rst_n`` leave registers in the top and
reach all sixteen tiles in one cycle, up to about 470 um away, through
buffered nets. The top's clock to output (about 60 ps) and eight to ten
repeaters come to about 300 ps, so the tile takes 400 ps in and keeps
257.9 ps for its own fanout and setup. ``scan_en`` and ``test_mode`` carry the
same figure. The functional mode holds both at 0 by case analysis, and the
shift mode holds ``test_mode`` at 1 and times ``scan_en`` against the 10 ns
period.

``tile_index`` is tied at the top and never changes while the clock runs. It
has a bound of one functional period with the clock latency ignored, so that
the strap settles within a cycle of power-up, and no hold check. It is listed
as a static crossing in the tile's sign-off configuration. A clocked budget
made the strap decode the worst path of the tile for a signal that never
changes.

Scan ports
~~~~~~~~~~

The previous tile's lockup latch opens at the falling edge, 339 ps into the
cycle. The latch, its output buffer and the channel come to about 440 ps
after the mean arrival, so ``scan_out`` gets 200 ps out, and ``scan_in`` 470
ps in, which adds up to 670 ps as for the other tile-to-tile paths. The first
flop of a chain then keeps room for the hold buffers that its input needs at
FF. The earlier split of 520 in and 150 out left no such room, and hold missed
by 0.4 ps after global route (run tile-r02). In sign-off the latch path keeps
38.3 ps at SS (tile-r05).

Top ports
---------

The top's port budgets are in Plumbago-FJC interface, section Ports. The delay
word and the strobe enter registers at the west edge, so 370 ps outside leaves
287.9 ps for a port buffer and setup. APB has half of its 10 ns cycle inside.
A combinational fan-out of ``dly_word`` to 48 adders, or formation straight
after the macro read (about 240 ps with the 10% derate), would not fit, which
is why both are registered first.

Power and threshold voltage
===========================

The specification allows a static IR drop of 2% on each rail. The drops of
the two levels add, so we give 0.5% to the tile and 1.5% to the top. Each
table macro counts as 2 mW.

- **Tile:** rails on M1 and M2 under every row, vertical M5 strap pairs every
  2.7 um (the first 1.35 um in from the edge) and horizontal M6 pairs every
  5.4 um. The M6 straps are the tile's only supply pins. The 18 nm rails are
  the weak part of the grid, so the M5 pairs stand close: at 5.4 um the rails
  under the clock tree's root buffers dropped 0.70% (run tile-r03).
- **Top:** rails on M1 and M2 joined straight to M7 straps, so that M3 to M6
  stay free for signals. The M7 strap pairs (0.544 um wide) repeat nine to a
  tile column on whole M7 tracks, 7.104 um apart, and land on the tiles' M6
  straps. The two straps of a pair stand 23 tracks apart, so that one pair
  fits in the middle of each channel between columns, where the short rows
  need both supplies. A strap at a tile's edge would bring its via stack's M4
  pads beside the tile's M4 pins. Half a pitch apart, the snap to the tracks
  widened the pitch to 112 tracks, and the straps drifted 0.576 um a column
  until a VSS stack stood beside column 4's pins (310 router violations in the
  first route of run top-r05). The grid stage now stops unless every channel
  holds both straps at least 1 um from the tiles.
  M8 and M9 form a mesh of 1.6 um straps at a pitch of 10.8 um, and the supply
  pins are the M9 straps.
- The via arrays from the rails to M7 and from M6 to M7 use a cut pitch of
  0.078 um, because the default arrays stand 34 nm apart against the 45 nm
  that the V6 rule asks.

Cells are LVT first, RVT where timing allows, and SLVT only where needed. A
project script holds SLVT to 28% of each level's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Tile (tile-r05)
     - Top (top-r06)
     - Limit
   * - Static drop, worst rail
     - 0.39%
     - 1.30% (estimate)
     - 0.5% and 1.5%
   * - SLVT share of the cells
     - 6.2% (899 of 14,590)
     - 11.6%
     - 28%

The top's drop rests on the 2 mW assumed for each table macro, whose views
give no power of their own, so it is an estimate.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Planned
     - Built
     - Source
   * - Tile cells, synthesized
     - 20,000
     - 12,610
     - tile-r05
   * - Top cells, own, synthesized
     - 16,000
     - 7,881
     - top-r05
   * - All cells, synthesized
     - 336,000
     - 209,641
     - both
   * - Tile outline
     - 54.000 x 55.080 um
     - 58.644 x 59.130 um
     - tile-r05
   * - Column and row pitch
     - 58.752 and 62.208 um
     - 63.936 and 65.664 um
     - top-r05
   * - Top region width
     - 55.296 um
     - 38.016 um
     - top-r05
   * - Die
     - 530.928 x 127.656 um
     - 547.668 x 131.760 um
     - top-r05
   * - Table macros
     - 8 x 128 x 64 bits
     - 8 x 128 x 64 bits
     - fixed

RTL freeze
==========

The RTL is frozen at commit 30e018b, the last change to ``rtl/`` and to the
RTL file lists in ``designs/``. The routed tile of run tile-r05 and the
routed top of run top-r05 are built from it. Testbench runs may still be
added, since they change no RTL. An RTL change after the freeze
needs a reason from a sign-off report, a review finding or a failing test,
and its commit and run record name that reason.

Release 1.1 ECO
===============

Release 1.1 changes one rule: STATUS.SAT_SEEN is set by every saturation of
``W + J[n]``, with ``W`` = 0 before the first delay word after the core
reset (Plumbago-FJC interface, section Registers). Bring-up loads the table,
sets JITTER_EN and strobes before the timing-recovery loop sends its first
word, and in release 1.0 a table whose entries saturate on their own went
unflagged until that word. Ports, latency, the other registers, the crossing
scheme and the tile are unchanged.

Release 1.0 is handed off, so we make the change as it would be made after
tape-out. The release 1.0 RTL, testbench and flow stay as they are, so that
``make`` still rebuilds release 1.0. The RTL and testbench changes are
patches in ``eco/``, applied to a copy under ``build/eco``, and the change
to the layout is a script on the routed top of release 1.0
(``flow/top/eco.tcl``). Release 1.5 lays the block top out again from
synthesis (section Release 1.5 reset mends), so the script is no longer
built. It runs at commit b298917.

What changes in the netlist
---------------------------

In release 1.0 the formation unit gathers the flag in two register stages,
and the second stage is qualified by ``group_word_seen``, a copy of the
top's ``word_seen`` register. The patch removes both registers and the
qualifier. In the routed top, synthesis mapped the flag's next state to an
inverter after a three-input OR of the synchronous reset, the inverted OR of
the eight group flags, and ``group_word_seen``'s QN. Tying that OR input to 0
gives the new function with no new cell, and the kit's tie cells that hold
the table macros' unused pins stand about 3 um away. The change is therefore
metal-only:

- The qualifier's one functional load goes to the net of the nearest placed
  TIELO cell.
- The cells that the change leaves without function are found by a walk
  back from the qualifier: ``group_word_seen``, ``word_seen``, and the NOR2,
  OR2 and hold buffer of their next-state logic. Each keeps its master and
  place, its functional inputs go to a tie net, and its output is left
  unloaded.
- The two registers keep their clock, scan enable and scan input. Each QN
  still drives the next flop's scan input, so every chain keeps its length
  and order, and in capture they load a constant.
- Only the nets that lost or gained a pin are routed again. The clock tree,
  the fill and every other wire stay as they are.

The plan, set before the first run and held as goals of the ECO's sign-off:
no cell added, removed, resized or moved, and at most 13 nets routed again
(the 7 nets that lose a pin, and at most 6 tie nets, one for each cell that
is tied). The first count said 15, from eight tied cells where there are six
(review table, EC-7). An all-layer ECO would be needed only where no existing
cell or tie can give the function, and it would move no start cell.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration with the top's locked limits. Its
frozen table starts from the routed top of release 1.0 and keeps the ports,
pins and pin order, the outline, the clock tree, the placement and the base
layers. Its netlist is proved equal to the patched RTL after a fresh
synthesis, and the patched testbench runs on the patched RTL and on the ECO's
netlists. The tile is unchanged, so its own sign-off serves the ECO top's
levels check. The project's own scripts run on the ECO top as on the top.

Release 1.2 power recovery
==========================

Release 1.2 asks for at least 10% less power in each tile at the testbench's
sustained workload, at the same clock, function, outline and pins: at most
15.13 mW against release 1.0's 16.81 mW (sign-off power check, TT, the
workload window of the locked testbench, run tile-r05). Only physical
measures are open to us. The RTL and testbench stay as locked, and the
tile's netlist must stay equivalent to release 1.0's.

Where the power goes
--------------------

The breakdown below is written by ``scripts/power_breakdown.tcl`` (``make
power-breakdown``) from the layout, typical parasitics and activity of the
release 1.0 tile's last whole sign-off run. Its total equals the sign-off
figure. Classes go by the tree's names and masters and by the names that
the repair gives its buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 14 14 24

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
     - Cells behind it
   * - Clock network
     - 106
     - 0.929 mW
     - 1.585 mW
     - 2.514 mW
     - 81 BUFx12f, 12 BUFx24, 3 BUFx16f (LVT), 10 ICGx2
   * - Registers
     - 2,992
     - 7.420 mW
     - 1.319 mW
     - 8.745 mW
     - 2,914 SDFHx1, 70 SDFHx2, 4 SDFHx3, 4 lockup latches
   * - Combinational logic
     - 9,543
     - 1.907 mW
     - 2.590 mW
     - 4.501 mW
     - 2,282 FAx1, 3,169 INVx1, 1,080 OR2x2, most at the smallest drive
   * - Port buffers
     - 844
     - 0.193 mW
     - 0.424 mW
     - 0.618 mW
     - 825 BUFx2, 19 BUFx4
   * - Hold buffers
     - 719
     - 0.202 mW
     - 0.055 mW
     - 0.258 mW
     - 458 BUFx2, 261 BUFx4 (RVT)
   * - Repair buffers
     - 386
     - 0.025 mW
     - 0.144 mW
     - 0.176 mW
     - BUFx2 to BUFx12f, INVx1 to INVx8

Leakage is 0.017 mW of the 16.811 mW, since TT leaks about a seventh of SS.
The same script splits the registers and the tree further:

- With the data, scan and output pins held still, the registers' clock pins
  draw 4.278 mW of internal power. Their outputs draw 2.634 mW and their data
  and scan inputs 0.508 mW, both set by the workload's data. Every register
  is an SDFHx1 or larger, and SDFHx1 is the kit's smallest scan flop.
- Of the tree's switching power, 1.027 mW charges the registers' and gates'
  clock pins, 0.394 mW the wires and 0.163 mW the inputs of the tree's own
  buffers.

About 8.4 mW, half the tile, is therefore out of reach of any sizing,
threshold or placement measure: the registers' clock pins, outputs and
inputs, and the clock pins that the tree charges. Clock gating would change
the logic, which the frozen netlist does not allow, and would gain little in
any case, since only 132 registers toggle in fewer than one cycle in ten.

Bounds of the measures
----------------------

The same script gives each measure's bound, with every candidate changed
whatever its slack. Smaller drives include the kit's xp sizes, which the
flow's repair leaves out but which a swap after routing can use.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14

   * - Measure, taken to its limit
     - Cells
     - Saving
   * - Every cell outside the tree and the registers to its smallest drive
     - 5,227
     - 0.636 mW
   * - Every leaf buffer of the tree to BUFx6f
     - 81
     - 0.396 mW
   * - Every cell outside the clock tree to RVT
     - 4,105
     - 0.352 mW
   * - (of which every register to RVT)
     - 859
     - 0.161 mW
   * - Every hold buffer removed
     - 719
     - 0.258 mW
   * - Every clock buffer to RVT
     - 96
     - 0.080 mW

The bounds overlap, and taken one after another they leave the tile at
about 15.05 mW, just under the target, with no regard to timing. The target
can be met only if nearly every measure is taken to its limit, which the
margins of release 1.1 don't allow: the tile's worst setup path has 16.4 ps
at SS, the tree is balanced to a few picoseconds, and a third of the cells
lie on paths from or to the ports, whose delays set the views that the
frozen top reads. We expect to recover a third to a half of the bounds.
The goal stays at 15.13 mW.

Measures
--------

Ranked as the bounds rank them. Each runs on the routed tile of release 1.0,
takes its candidates from the most slack down, and undoes a change that
costs margin (below).

.. list-table::
   :header-rows: 1
   :widths: 24 38 12 26

   * - Measure
     - How
     - Expected
     - Risk
   * - Downsizing
     - Combinational and repair cells take the weakest master of their
       function with the same pins and no greater width, xp sizes included.
     - 0.4 mW
     - Slew, and the router on the cells' new pin shapes. Every net on a
       resized cell is routed again.
   * - Clock leaves
     - A leaf buffer whose registers are all off the port paths takes a
       smaller master, with the clock pins' slew at most 50 ps at SS.
     - up to 0.2 mW
     - Skew: a later leaf takes hold from the paths into it. Few leaves are
       expected to pass.
   * - Threshold swaps
     - LVT and SLVT cells, registers included, become RVT. The flavours
       share footprint and pins, so no wire changes.
     - 0.1 mW
     - A slower register needs more setup and hold time, and its lighter
       clock pin moves its leaf's arrival.
   * - Hold buffers
     - A hold buffer's loads move to its input net where the margins allow.
       A buffer that must stay becomes HB1xp67, the kit's smallest delay
       cell.
     - 0.1 mW
     - Hold at FF. 454 of the 719 buffers lie on port paths and stay.

A change stays only while every path through the cell keeps 20 ps of setup
at SS and 12 ps of hold, neither corner's worst slack falls below the
start's, and no slew or capacitance violation appears. The changed cells
and their nets are then routed, and the result is extracted. Rerouting
moves the wires of paths that no measure touched, so a second session on
the extracted parasitics gives the few paths that lost setup faster
thresholds, which change no wire, until setup at SS and hold at FF are the
start's again. All four measures come to about 0.7 mW, which leaves the
tile near 16.1 mW.

Attempts
--------

- lp-r01: downsizing, threshold swaps and hold buffers, on the routed tile.
- lp-r02: the same with the clock leaves.
- lp-r03: a rebuild with a power plan. The placed tile of release 1.0 is
  made RVT throughout before the tree is built, and the tile's own tree,
  repair and routing follow, so that repair brings LVT back only where
  setup needs it. This rebuilds the tree and changes port paths, so it is
  judged first by the layout's own timing against release 1.1's margins,
  and signed off only if it holds them.

Two things changed on the way, both in lp-r01's record. Registers keep their
thresholds after all: a lighter RVT clock pin moved the leaves' arrivals, and
through the input budgets, which count from the register nearest the mean
arrival, flat timing of the top. And a changed cell's output slew must stay
within 100 ps at SS or its start's, since the margin test alone let a weak
cell drive a long net at Liberty's 320 ps limit.

The best attempt that holds every margin becomes release 1.2. If it stays
above 15.13 mW, the power goals of the tile and the top stand open with
that figure, and everything else must pass.

What each run keeps:

- The clock tree above the leaves, the leaves of port registers, and every
  cell on a path from or to a port keep their masters, so that the tile's
  insertion delay at the ports and its timing views, and with them the top's
  timing, stay as in release 1.0. Registers that share a leaf with a port
  register keep theirs too, because an RVT flop's clock pin is lighter and
  would move its leaf's arrival.
- The abstract: outline, ports, pins, pin order and LEF equal release 1.0's,
  so release 1.1's top layout takes the new tile as it stands.
- No margin is given away: the tile's worst setup at SS and worst hold at
  FF in both modes, and the flat timing's worst setup, worst hold and
  tightest boundary class, are each not below release 1.1's (tile +16.4 and
  +8.4 ps, flat +8.7 and +6.5 ps, +21.8 ps hold on tile 0's wrap
  registers). Insertion delay, SLVT share, utilization, the scan chains and
  the tile's share of the drop keep their limits.
- Sign-off's electrical check holds every annotated pin to Liberty's slew,
  capacitance and fanout limits after the changes, as for release 1.0.

Sign-off of release 1.2
-----------------------

The recovered tile has its own sign-off configuration with the tile's locked
limits and the tile's shared settings. Its frozen table starts from the
routed tile of release 1.0 and keeps ports, pins, pin order, outline, the
clock tree and the logic (only sizes, thresholds and buffers may differ).
Placement is kept as well, with the removed hold buffers excepted. Its
goals, set before the first run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Bound
     - From
   * - power_mw
     - at most 15.13
     - 10% below release 1.0
   * - cells_resized
     - at most 9,332
     - the downsizing and threshold candidates
   * - cells_removed
     - at most 719
     - the hold buffers
   * - cells_moved
     - 0
     - nothing moves
   * - cells_added
     - at most 5,946
     - fill, one gap for each downsized cell (5,227) or removed buffer (719)

The clock leaves change masters in the tree, which the clock tree keep
may count. If it does, run lp-r02 lists the leaves under its exceptions
with their reason.

The top of release 1.2 is the block top's routed layout with the new tile
in it, and hold buffers in front of the tile pins that the new tile leaves
short of hold (section Hold at release 1.2's top inputs). Its configuration
reads the new tile's run in its levels check, and bounds the block's power
at 305.25 mW: the block top's 332.14 mW (run eco-r02) less sixteen tiles at
16.811 mW, which leaves the top's own cells and the table macros (63.16 mW,
an estimate from the typical-only macro view and the limits' 2 mW a macro),
plus sixteen tiles at 15.13 mW. The top counts each tile at its own run's
figure, so its power goal stands or falls with the tile's.

Release 1.0 and 1.1 stay as they were: their scripts are unchanged, make
still rebuilds them, and the release 1.0 checksum check runs before the
recovery starts.

1.6 GHz grade
=============

The next grade of the block runs the core clock at 1.6 GHz: 625 ps, 48
samples a cycle, 76.8 GS/s. Function, outline, pins and pin order stay those
of release 1.1, so the grade drops into the same floorplan. The
specification's limits of the grade keep the uncertainty (20 ps setup, 8 ps
hold), the APB and shift clocks at 100 MHz, the cell ceilings, the drop
limits, the layers and the die areas, and scale the core-clock port budgets
with the period: ADC bus 249 ps, delay word and strobe 342 ps, output bus
282 ps. Both levels are laid out again from synthesis at 625 ps, by the same
stage scripts with the grade's constraints and settings, in build folders of
their own (``fjc_tile_fast``, ``fjc_top_fast``).

Release 1.1 at 625 ps
---------------------

``make grade-timing`` times release 1.1 (the tile of release 1.0 in the ECO
top) flat with the grade's constraints and, beside it, with those of
1.475 GHz, on the same netlists and parasitics. The tables are in
``runs/grade_timing_625.rst``. Setup at SS in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 32

   * - Stage
     - 625 ps
     - 677.9 ps
     - Failing endpoints
     - Worst path cells, wire
     - Worst path's thresholds (SLVT/LVT/RVT)
   * - E (tile)
     - -33.0
     - 19.9
     - 800
     - 579.6, 2.3
     - 33/60/7%
   * - F (tile)
     - -36.5
     - 16.4
     - 576
     - 585.2, 2.2
     - 42/58/0%
   * - G1 (tile)
     - -24.5
     - 28.4
     - 608
     - 585.8, 3.5
     - 8/8/83%
   * - G2 (tile)
     - -14.0
     - 38.9
     - 80
     - 579.2, 1.7
     - 18/82/0%
   * - H1 (tile)
     - -24.3
     - 28.6
     - 528
     - 564.6, 7.0
     - 22/0/78%
   * - H2 (tile)
     - -32.7
     - 20.2
     - 192
     - 595.1, 2.2
     - 67/33/0%
   * - I1 (tile)
     - -21.0
     - 31.9
     - 384
     - 562.6, 4.2
     - 20/0/80%
   * - I2 (tile)
     - -29.0
     - 23.9
     - 176
     - 587.0, 1.6
     - 28/72/0%
   * - Delay word capture (top)
     - -16.1
     - 8.8
     - 46
     - 192.9, 4.9
     - 17/17/67%
   * - Formation (top)
     - 1.7
     - 54.6
     - 0
     - 570.9, 4.0
     - 63/26/11%

Every other stage passes: the tile's A to D and J by 11.8 ps or more (B and
D through the core reset broadcast), the top's pointer and table read by
73 ps or more. Hold does not move with the period. The worst hold is 6.5 ps
at FF, in the APB registers, as at 677.9 ps.

The failing tile paths are logic, not wire: 2 to 7 ps of wire on each, and
560 to 595 ps of cells, launching register included, against 625 ps less
20 ps of uncertainty and 30 ps of setup. Half of them (E, F, G2, H2, I2, the
adders and constant multiplies) are already mostly LVT and SLVT at a depth
of 14 to 20, so a threshold swap alone does not give 15 to 37 ps. The other
half (G1, H1, I1, the partial products) are 80% RVT at a depth of 8 to 11
and close by threshold and size. Every stage of a Horner step fails, so
moving the cut inside a step gains nothing, and the spare stage of latency
could split only one step. Every boundary class passes: setup is 52.9 ps
less than at 677.9 ps, and the tightest are the core reset broadcast
(11.8 ps), tile 0's wrap registers (39.0 ps) and the ADC feedthrough
(42.2 ps). The delay word capture at the top is a port path: 342 ps outside
and 193 ps of logic in six levels. The report puts its registers' clock
64 ps ahead of the launch, but about 40 ps of that is the 5% derate on the
tree, so the registers stand about 20 ps before the mean arrival that the
budget counts from.

Measures
--------

- Synthesis at 625 ps, for both levels. It chooses the adder structures and
  thresholds for the new period. Synthesis reads all three thresholds. A
  trial synthesis of the tile at 625 ps (``make fjc_tile_fast-synth``) gave
  12,712 cells and 1,924.1 um2 (release 1.0's at 677.9 ps: 12,610 and
  1,908.6 um2, 0.8% less), with 10.5% of the cells SLVT and 20.8% LVT
  (7.2% and 13.9% at 677.9 ps). Its estimate of the worst slack is -56 ps
  against -48 ps at 677.9 ps, from which release 1.0 closed at +16.4 ps
  after repair.
- Setup repair after the tree and at global route, as in every stage of the
  flow. The SLVT share is measured at placement and at the end by
  ``check_slvt.py`` (cap 28%). Should it pass 24% at global route, SLVT is
  barred from the repair as a setting of the grade, and LVT and sizing take
  its place.
- Sizing and threshold on the partial products (G1, H1, I1) come from the
  same repair.
- Port registers: the delay word capture registers already stand at the west
  edge. Synthesis at 625 ps and repair are the measures. A later clock for
  them is the fallback only, and a narrow one: sign-off holds port registers
  within 5% of the period of the mean arrival (31.25 ps), they take hold at
  the port with a minimum of 0 (8.4 ps at FF now), and they launch straight
  into the formation stage (1.7 ps of setup at 625 ps). A buffer of about
  20 ps would take most of each.
- The top's hold repair keeps its settings: 6 ps of hold margin, 12 ps of
  setup in hand, and 20 ps more hold uncertainty at tile 0's clock pin. With
  12 ps in hand, hold repair leaves alone any path with less setup than that.
  At 625 ps on release 1.1 these are the core reset broadcast (11.8 ps),
  formation (1.7 ps) and the capture (short). Their stages' worst hold at FF
  is 13.8, 8.2 and 8.4 ps, above the margin without repair. Should a rebuilt class read
  under 6 ps of hold and under 12 ps of setup, it is mended by hand on the
  routed top.
- The tree keeps its settings. A shorter tile tree would save about 5% of the
  insertion that it loses, a few picoseconds on every path.

Expected at the grade's sign-off (estimates from release 1.1 and the
measured shortfall, not from a run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - SLVT share (cap 28%)
     - 10 to 18% (6.2% now)
     - 13 to 18% (11.6% now)
   * - Power at the workload, TT
     - about 19 mW (16.81 x 677.9 / 625 = 18.2, plus the faster cells)
     - about 365 mW (estimate, the macros' typical view)
   * - Static drop (limit 0.5% tile, 1.5% top)
     - about 0.44% (0.39% x 19 / 16.81)
     - about 1.47% (1.30% x 1.13, estimate)
   * - Utilization at the same outline (68% and 62%, +/- 3)
     - about 68.5% (67.7% now, cells 0.8% larger at synthesis)
     - about 65% (64.87% now)

The top's drop is close to its limit: 1.47% leaves 0.03 points. It is read
on the first routed top, ahead of the whole sign-off, with the command's
power and drop checks alone. If it reads more than 1.5%, the top's grid is
the measure, on M7 and below only: the block's supply pins are its M8 and
M9 straps, and a change there would change the block's abstract, which must
equal release 1.0's.

Tile budgets at 625 ps
----------------------

The tile's port budgets are derived again from the tile timed alone at
625 ps on release 1.1's layout (``make grade-timing``, table Tile ports),
where "need" is the part of the period that the tile's own path takes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Port
     - 677.9 ps
     - 625 ps
     - Slack on release 1.1
     - Reason
   * - ``xw_in`` ... ``dly_in``
     - in 270
     - in 249
     - 65.8
     - the pair's split kept in proportion
   * - ``xw_out`` ... ``dly_out``
     - out 400
     - out 368
     - 53.5
     - 249 + 368 = 625 - 20 + 12
   * - ``adc_data``
     - in 415
     - in 394
     - 10.4
     - 249 + 40 + 100 + 5
   * - ``out_data``, ``out_valid``
     - out 450
     - out 427
     - 33.1
     - 282 + 40 + 100 + 5
   * - ``rst_n``, ``blk_valid``, ``scan_en``, ``test_mode``
     - in 400
     - in 369
     - 30.2
     - kept in proportion
   * - ``scan_in``
     - in 470
     - in 424
     - 18.5
     - the lockup latch reaches the pin about 413 ps after the mean
   * - ``scan_out``
     - out 200
     - out 193
     - 18.8
     - 424 + 193 = 617
   * - ``tile_index``
     - at most 677.9
     - at most 625
     - 83.5
     - one period
   * - ``ft_in`` to ``ft_out``
     - at most 100
     - at most 100
     - 38.7
     - unchanged

Kept in proportion, the scan pair would have been 433 in and 184 out, which
left release 1.1's tile 9.5 ps on the input. The split above evens the two.

Hold at the fast corner
-----------------------

The stages that repair hold time both corners in one session. There the
cells link to the slow library, and the timer drops the fast RVT library's
unconditional XOR2 and XNOR2 arcs, which have no slow twin, so hold at FF
reads late through those cells. ``make xor-arcs`` compares the fast corner
timed alone with both corners together, through every RVT XOR2 and XNOR2:

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 14 22 24

   * - Layout
     - Cells
     - Worst arc, late by
     - Endpoints that differ through them
     - Largest endpoint difference (its hold, alone)
     - Worst hold through them, alone and together
   * - Release 1.0 tile
     - 204
     - 11.7 ps
     - 29
     - 8.7 ps (64.2 ps)
     - 35.7 and 35.7 ps
   * - Release 1.2 tile
     - 213
     - 11.5 ps
     - 120
     - 7.7 ps (66.6 ps)
     - 26.6 and 28.6 ps
   * - Release 1.1 top
     - 32
     - 10.3 ps
     - 9
     - 1.3 ps
     - 49.3 and 49.3 ps

No recorded figure moves: sign-off, the views, flat timing and the hand-off
constraints time one corner a session, and the paths through those cells
keep 26 ps of hold or more, so no repair decision of releases 1.0 to 1.2 and
no guard of release 1.2's recovery stage depended on them. The grade's
stages read a copy of the fast RVT SIMPLE library in which each of the 12
unconditional arcs is folded into its conditional siblings, entry by entry,
the smaller value for hold and the larger for setup
(``scripts/fold_arcs.py``). On release 1.0's tile this brings the two
sessions within 0.14 ps of each other on every arc and 0.1 ps on every
endpoint, and leaves every slow-corner slack as it was. Releases 1.0 to 1.2
keep the kit's library. They rebuild byte for byte, the SPEF's date aside:
``make handoff`` holds every hand-off file of releases 1.0 to 1.2 to the
checksums of release 1.2's clean-clone run.

The layout timing of the grade's levels (``final_timing.txt``, the figures
of the runs table) reads each corner in a session of its own, as sign-off
does, and the two reports are joined. A session of both corners mixes the
corners' clock latencies as well (review finding CL-5), which the folded
library does not cure. The repairing stages keep both corners in one
session with the folded library, since hold repair must see setup at SS.

Sign-off of the grade
---------------------

``signoff/fjc_tile_fast.toml`` and ``signoff/fjc_top_fast.toml`` include the
grade's limits. On the grade's top the project's own scripts run as on
release 1.1's: flat timing at SS and FF in both modes with a boundary table
of the grade's own (``runs/boundary_table_fast.rst``), scan shift through
every chain, the four-state reset check of the final netlists, equivalence
of both final netlists, the floorplan checks, pin orders held to release
1.0's and alignment. The tile's and the block's power at the workload and
their drop are reported with no goal. Only if a path class stays short after
these measures is a retiming patch considered, with a review row of its own.

Continuous integration adds the grade's synthesis and layout of both levels
to detailed routing and views (about 2 minutes, as the layouts of releases
1.0 and 1.1), its two benches and early sign-off runs (about 4 minutes) and
the equivalence of both final netlists (about 3 minutes), which keeps it
near 30 minutes. Until the grade closes, its open figures stand in
``signoff/pending`` with their best values; CI's checks do not run the
grade's whole sign-off.

Result
------

The first run after the review (run fast-r01) passed the whole sign-off at
both levels with no retiming and no change of the stages' settings: setup
+9.4 ps in the tile and +15.5 ps at the top at SS, hold +4.1 and +2.9 ps at
FF. Synthesis at 625 ps and the repair closed every failing stage of the
table above. The SLVT share came to 8.6% in the tile and 7.1% at the top,
below the estimate, and utilization to 68.3% and 64.2%. The tile draws
18.73 mW and the block 365.9 mW (estimate); the drops are 0.35% and 1.36%
(estimate). The thinnest margin is the top's hold into the delay word
capture, which hold repair left alone while its setup was under 12 ps
(review finding GR-3).


Long-table derivative
=====================

``fjc_top_long`` serves receivers whose measured jitter pattern is longer
than the block's table holds. Its table is sixteen ``fakeregfile_128x64``
macros in two banks, for sequences of up to 256 rows (12,288 samples).
Function, ports, budgets, latency and leads are release 1.1's, and the tile
is release 1.0's ``fjc_tile``, signed off and used as it is. Only the top
changes: its RTL in three files and its region, which is designed again
around twice the macros. The derivative's limits are the block's at 677.9 ps
(uncertainty, port budgets, ceilings, 1.5% drop share with 2 mW a table
macro, layers, 48 samples a cycle). Its outline is its own and stands as a
goal on ``die_area_um2`` in its configuration.

RTL
---

The derivative's RTL, model and testbench are release 1.1's with patches
applied to a copy, one patch for each changed file, so the released sources
stay as they are. Three RTL files change:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change
   * - ``fjc_pkg.sv``
     - 256 rows (``ROW_BITS`` 8), two banks, a 7-bit macro address, ID 0x464A4302
   * - ``fjc_table_ram.sv``
     - the macro's row ports take the 7-bit macro address
   * - ``fjc_jitter_table.sv``
     - two banks of eight macros, bank = row bit 7; read enable high only in the
       bank being read; a write goes to one macro of one bank; the two banks'
       read data meet in a 2:1 select in the read register's stage

The APB registers, the configuration crossing, the pointer and the top widen
with ``ROW_BITS`` and need no edit: ROWS_M1, the TBL_INDEX row, the held
configuration word (now 9 bits) and the pointer all take 8 bits, and the
write index wraps after row 255 by its own width. The register count rises by
seven (2,641 against 2,634 in release 1.1's synthesis).

- **Select timing.** The select's control is the bank bit, registered at the
  edge at which the macros take the row, so it changes with the read data and
  fans out to the selects of all 480 used bits, as the read enable's register
  does. The read register's worst setup path is that control path: 133.6 ps
  at SS in the sign-off of long-r01 (126.2 ps in the block). The read data
  path itself keeps 260.9 ps in flat timing (314.2 ps in the block). One
  AND-OR level fits either way, so the select stays in the existing stage and
  latency stays 13. Reading a cycle earlier would need the pointer's next
  state, since the strobe is registered.
- **Configuration crossing.** The held word grows from 8 to 9 bits. The
  crossing is the block's: the APB side loads it only while the crossing is
  idle and holds it until the acknowledge returns, and the core takes it when
  the synchronized request rises, so every bit is stable when sampled.
- **Requests that meet.** A write to the bank that is not being read meets no
  read, since only the read bank has its read enable high. A write to the row
  being read keeps the block's outcome (old or new value for each entry). The
  interface gives every case (Plumbago-FJC interface, section Long-table
  derivative).

Verification
------------

The reference model takes 256 rows, the TBL_INDEX fields and the index wrap,
with unit tests of its own. The testbench's new runs are written from the
interface section alone. Sign-off takes at most twelve testbench runs, so
the new runs follow two short runs of release 1.1 in one simulation each.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``long_registers``
     - ID 0x464A4302, SEQ_LEN bit 7 and TBL_INDEX bit 13 read back, the bits above reserved
   * - ``long_index_wrap``
     - TBL_DATA writes across rows 127 to 128 and 255 to 0
   * - ``long_sequences``
     - sequences of 128, 129, 200 and 256 rows against the model
   * - ``long_strobe``
     - strobes in both banks, among them on the last row of a 256-row pass
   * - ``long_config``
     - configuration changes from at most 128 rows to more and back, in mid-traffic
   * - ``long_table_writes``
     - writes in mid-traffic to the bank being read, to the other bank and to the row being read
   * - ``long_resets``
     - each reset alone and both together at 40 ns in a 256-row pass, with an access in the first cycle after each

Mutants of the derivative's RTL and its coverage run in its sign-off and in
CI.

Top region
----------

The die's height holds three macro rows at most (4 x 33.6 um > 131.76 um).
The macros keep their orientation family (MY and R0), since their pins and
supply bars are on M4 along one long edge. Sixteen macros therefore stand as
rows of six, four and six. Bank 0's and bank 1's macro m form a facing pair
(bank 0 MY, bank 1 R0) that shares a pin channel, and the pairs take the
places of the block's single macros, each beside the tile row that it serves:
pairs 0 to 2 in the south row, 4 and 3 in the middle row and 5 to 7 in the
north row. Instance u_ram_m is bank 0's macro m and u_ram_(8+m) bank 1's.

The width comes from the macro rows, not from the cells:

- The M7 strap pairs stay tied to the tile columns (nine to a column,
  7.104 um apart), so widening the region moves their phase at the macros.
  No strap may cross the end of a macro's M4 supply bars (0.048 um inside its
  edges), nor the end of a row piece at a macro's halo. Either leaves a
  clipped via stack: at the bar ends it broke M5.W.3 in the block (top-r05),
  and at the row ends in run long-r01 (48 markers, at the channel of pair 1).
  The clearance is the grid stage's 0.1 um plus half an M7 track for the
  strap's snap.
- A pair is 2 x 8.36 um plus a pin channel. The channel holds the hold
  buffers of both macros' inputs, 4.536 um, and is at least 5.842 um, the
  first width on bank 1's pin phase (0.378 um on the 0.432 um grid) with
  1.3 um to spare. Pairs stand back to back at least 0.432 um apart, and the
  strip east of the pairs is at least the block's 5.464 um (tile 0's and
  tile 15's west pins and the pin of ``adc_valid``).
- The floorplan stage searches each width on the 1.728 um origin grid from
  the narrowest up, and places each pair at the first place from the west,
  with the narrowest channel, whose bar ends and row ends clear the straps.
  At 45 steps (77.76 um) the straps stand at 3.088 um modulo 7.104 um, and no
  placement leaves the strip. At 46 steps (79.488 um) they stand at
  4.816 um, and the pairs fit with a strip of 6.814 um. The region is
  therefore 79.488 um wide, 41.472 um wider than the block's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Place
     - Pairs (bank 0 / bank 1)
     - x (um)
     - y (um)
   * - South row
     - 0, 1, 2
     - 0 / 14.634, 23.760 / 37.962, 50.112 / 64.314
     - 0
   * - Middle row
     - 4, 3
     - 0 / 14.634, 23.760 / 37.962
     - 49.056
   * - North row
     - 5, 6, 7
     - 0 / 14.634, 23.760 / 37.962, 50.112 / 64.314
     - 98.160

The channels are 6.274, 5.842 and 5.842 um from the west. The die is
589.140 by 131.760 um (77,625.1 um2), against about 587.4 by 131.76 um
estimated, and the configuration's goal on ``die_area_um2`` is 77,700 um2,
which admits this width and not the next grid step (77,852.8 um2). The
outline goes from 4.16:1 to 4.47:1. It stays near 4:1 because the sixteen
tiles, in two rows of eight columns, and their channels take 506.196 um of
the length (86%), and the top region 13.5% of it.

Utilization
-----------

With the width set by the macros, the top's cells fill only about a third of
the free area, the region west of column 0 less the macros and their halos.
The floorplan check reads 32.50% on the routed top of run long-r02. The
block's 62% sizes a region whose width the cells set (it would need 56.1 um,
room for twelve macros); it cannot be met here without adding logic, which
is not done. The floorplan check holds the derivative's figure to 31% within
3 points. The tile's 68% stands.

Pin plan
--------

The tile columns, the channels between them (5.292 um and the central
6.534 um) and the block's south, north and east pins move east by the
widening, 41.472 um. The west pins keep their places, and every edge keeps
release 1.0's pin order, which a check of the derivative's pin order against
the block's holds. The pin of ``adc_valid`` stands on the south edge between
the macro row and column 0, in the middle of the strip. Every tile pin keeps
its partner on the same track (alignment zero).

Power grid
----------

The grid stage is the block's: rails on M1 and M2 joined to M7 strap pairs on
the tile columns' pitch, the M8 and M9 mesh at 10.8 um, the macros' bars
joined to M7 by stacked vias. Every macro is 8.36 um wide, so at least one
VDD and one VSS strap cross it, and each macro draws its 2 mW through them as
in the block. Sixteen macros double the table's load at the west end (32 mW
against 16 mW), but the load on each strap stays that of one macro, so the
drop was estimated near the block's 1.30% (top-r06), below the 1.5% share
with little margin. Sign-off reads 1.14% on VDD and 1.29% on VSS (run
long-r02, estimates). Straps added over the macros at half the pitch would cross bar
ends of eleven macros at this width, so a drop over the share would be met by
wider M7 straps over the macro rows under the same clearance. The grid stage
stops if a strap crosses a bar end or, in the derivative, a row end in the
top region.

Clock tree
----------

The tree is the block's: sixteen read clocks on ``clk`` and sixteen write
clocks on ``pclk``, the macros' read clocks on the top's register tree,
insertion at most 650 ps to every flop measured flat, balanced to the tiles'
flops. In the derivative the register tree taps the tile tree's node for
columns 0 and 1, now about 111 um from the west edge, and runs back west to a
region twice as wide. With the block's BUFx4f tap the top's registers came
25.9 ps later than the tiles' flops at SS (run long-r01), and the stage's
balance buffers can only delay them. The derivative's tap is a BUFx12f, which
brought the gap to 8.6 ps at the tree stage and 3 ps on the routed top (run
long-r02). The stage now stops when the top's registers trail the tiles'
flops by more than one balance step (20 ps), in every level. Flat timing
reads 364.7 to 443.2 ps of insertion at SS.

Hold into the tiles
-------------------

Flat timing of long-r01 read the ADC paths into the south tiles 1.1 ps short
of hold at FF, where the tiles' views gave them 6 ps or more: the tiles
stand further from the clock port, and their flops' insertion at FF grew from
226.9 to 276.1 ps in the block to 235.9 to 286.4 ps (long-r02). The derivative's hold repair gives every tile's pins the extra 12 ps
that only tile 0's get in the block. Flat timing of long-r02 reads 4.4 ps of
hold at FF.

Cells and CI
------------

Synthesis gives 7,481 cells for the top (7,518 in release 1.1), and the
routed top 13,436 without fill and taps (long-r02), against a ceiling of
32,000. The derivative's layout to views takes under two minutes, its bench
and coverage about three, early sign-off and equivalence a few minutes each,
and its mutants about seven. CI would then take about 35 minutes, so the
block top's mutants (about six minutes), whose RTL is release 1.0's and has
not changed, move from CI to that level's whole sign-off, which runs them in
make signoff and make release. A clean clone of c64560f then passed CI in
23.4 minutes.

Release 1.5 reset mends
=======================

Release 1.5 mends four faults at the resets of the APB registers
(``fjc_apb_regs``) and of the core ends of the crossings (``fjc_core_regs``),
in every top that carries these files after release 1.0: the block top, the
1.6 GHz grade's top and the long-table derivative. Release 1.0's top keeps its
locked RTL. The function at the ports is otherwise unchanged, and so are the
tiles.

- **A clear of a flag in the first cycles after a core reset.** The APB side
  dropped a clear while it saw the core in reset, which it does for two to
  three ``pclk`` edges after the core has left reset. The clear now waits for
  the core, so it removes every event before it.
- **A flag that read 1 and then 0.** While the APB logic was in reset, the
  core loaded each flag with that cycle's events alone, so an event made a
  flag one core cycle wide, and the ``pclk`` synchronizer could sample it as
  the APB logic left reset. The core now holds the flags at 0 while it sees
  the APB side in reset, so they cross as levels at all times. Events in that
  time are lost (Plumbago-FJC interface, section Resets).
- **Stale read data.** A read whose setup phase ended at the first ``pclk``
  edge of an APB reset took the registers' old values, since they reset at
  that same edge. The read mux now gives the reset values while the APB logic
  is in reset.
- **An asynchronous write enable.** The macros' write enables were formed
  with the APB reset state, which falls as soon as ``presetn`` falls, so a
  fall inside a macro's setup or hold window could corrupt an entry. The
  write port is now registered (section Jitter table): the enables change only
  at ``pclk`` edges, and a TBL_DATA write that meets ``presetn`` either stores
  its value or has no effect. The macros write one ``pclk`` edge later than
  before.

The shift mode's hold exception between ``pclk`` and ``clk`` rests on a
capture of one clock at a time (section Clocks and modes). The integration
notes and the hand-off constraints state it, and the scan shift simulation
captures that way.

The RTL change is one more patch in ``eco/``, applied to the copy under
``build/eco`` that the block top and the grade read, and through it to the
derivative's copy under ``build/long``. It adds 31 registers to the block's
top (the registered write port) and 32 to the derivative's. Each changed top
is laid out again from synthesis by the top's own stage scripts with its
release's settings. For the block top this replaces release 1.1's ECO in
metal, whose script stays in the tree and runs at commit b298917. Release
1.2's top takes the block top's layout too. Three new testbench runs,
written from the interface, fail on the earlier RTL and pass on the mended
one, and the crossing report shows ``presetn`` reaching the macros' write
enables before the mend and not after it.

Hold at release 1.2's top inputs
================================

Release 1.2's top may give away no timing margin against the block top: in
flat timing, the worst setup and hold of every run and the tightest class of
the boundary table must not fall. On release 1.5's layout the block top keeps
3.3 ps of flat hold at FF in shift mode, on ``adc_data[175]`` into tile 3's
exchange register, and the recovered tile takes that path 0.16 ps faster.
Its input buffer drives 0.1 fF less, and the capturing flop's clock arrives
0.1 ps later. Of the 32 ADC paths into tiles 1 to 3 that have less than 5 ps,
29 lose up to 0.16 ps in the same way and three gain up to 0.11 ps.

We mend this at the top and leave the recovered tile as it is, since a
change there would move all sixteen copies and the tile's own sign-off. An
RVT ``BUFx2`` (about 11 ps at FF and 28 ps at SS, with its wire) goes in
front of each tile pin whose flat hold on the unchanged layout falls below
5 ps at FF in either mode.
The floor lies just below the top's own worst input path (5.2 ps, from
``apb_pwdata[7]`` into the APB registers), which the two tops share, so once
the buffers are in, the worst hold of release 1.2's top rests on tile inputs
at 5 ps or more and on paths that the two tops time alike. The ADC paths into
the exchange registers have about 175 ps of setup at SS, and keep about 145 ps
with the buffer.

The stage works on the block top's routed database. Flat timing of that
layout with the recovered tile lists the pins, one session a mode. Each
buffer is put in the edge strip below its tile pin, the fill within 2 um of
it is taken out, and the legalizer moves only the new buffers, with every
other cell locked. Fill closes the gaps, and only the nets that the buffers
split are routed again. Sign-off's frozen table takes the block top's layout
as its start and keeps ports, pins, pin order, outline, clock tree, logic and
placement.
