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
   :widths: 55 10 35

   * - Unit
     - Level
     - Cells
   * - Window select with the neighbour exchange
     - tile
     - 20,000 a tile together (planning figure)
   * - Coefficient-product array (sub-filters C0 to C3)
     - tile
     -
   * - Horner evaluator
     - tile
     -
   * - Jitter table (eight ``fakeregfile_128x64``) and its pointer
     - top
     - 16,000 together (planning figure)
   * - Delay formation and pre-skew
     - top
     -
   * - APB3 registers and the clock crossings
     - top
     -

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
  acts, though it is built as the statement of work asks.
- The additions are 25 bits wide in the first step (at most 16,711,680) and
  20 bits in the second and third (at most 521,220 and 423,812).

Pipeline
========

Block b is sampled at edge e0. Its results leave the J register at e12 and
are sampled by the receiver at e13, which gives the interface's LATENCY of 13
cycles for every sample. The statement of work allows 14, so one stage is in
reserve for a path that placed timing shows. Using it changes LATENCY, and the
interface, model and testbench with it.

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
one entry at a time with the macro's bit mask.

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
timed, so that both the shift and the capture pulse are checked.

Clock tree
----------

Insertion is at most 650 ps to every flop, measured flat across the
hierarchy, so that the macro balances with the clock trees of the deskew block
and the equalizer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share of the insertion at SS
     - ps
   * - ``clk`` port to the farthest tile's ``clk`` pin (top tree)
     - 430
   * - Tile ``clk`` pin to its flops (tile tree)
     - 170
   * - Margin
     - 50
   * - Limit
     - 650

The tile's ``clk`` pin is on its west edge at mid height, so both rows sit
the same distance from the trunk. The top's tree runs from the ``clk`` port on
the west edge along the central channel, with its buffers in the channels. It
is balanced to the tiles' flops, not to their pins: each tile pin is driven
earlier by the tile's own insertion at that corner, and the top's flops and
the macros' ``rclk`` are delayed to the same arrival. Port registers at both
levels must lie within 30 ps of their level's mean arrival.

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
       (APB side) or clears the flags (core side)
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

The minimum reset length of 40 ns (four ``pclk`` periods) covers the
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

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Chains
     - Flops
     - ``scan_in``
     - ``scan_out``
   * - 0 to 3
     - South row, tiles 0 to 7 in turn
     - west, into tile 0
     - east, from tile 7
   * - 4 to 7
     - North row, tiles 15 to 8 in turn
     - west, into tile 15
     - east, from tile 8
   * - 8 to 11
     - The top's ``clk`` flops
     - west
     - east
   * - 12
     - The top's ``pclk`` flops
     - west
     - east

Each tile has four chains, ``scan_in`` on its west edge and ``scan_out`` on
its east edge, and the chains of a row pass through its eight tiles by
abutment. A lockup latch at each tile output holds the data for half a cycle,
so that the tiles' separately built trees cannot break hold in shift. The RTL
ties ``scan_out`` low, and the flow inserts and stitches the chains. No chain
ends on a synchronizer's first stage. The scan shift simulation flushes every
chain, and then loads, gives one capture pulse and unloads, so that a late
``scan_en`` shows.

Floorplan
=========

All sixteen tiles are placed R0 in two folded rows of eight. Column c holds
tile c in the south row and tile 15 - c above it, so logical neighbours abut,
and the two ends of the ring meet in column 0. The top region lies at the
west end.

Grid
----

A tile origin must keep the tile's cells on the fin grid (27 nm) and the gate
grid (54 nm), and its pins on the top's tracks on M4 to M7 (48 nm on M4 and
M5, 64 nm on M6 and M7, so 192 nm in common). Tile origins therefore lie on a
1.728 um grid, the least common multiple of the three. A grid of 0.192 um
alone is not enough: a row pitch of 61.056 um is 2,261.33 fins and a column
pitch of 58.176 um is 1,077.33 gates.

Tile and pitches
----------------

The planning tile is 54.000 by 55.080 um (1,000 sites by 204 rows), which is
2,974.3 um2 and holds 2,022.5 um2 of cells and taps at 68%. The first
synthesis replaces it: the tile's area is its cell area over 0.68, with the
width a multiple of 0.054 um, the height a multiple of 0.270 um and the aspect
near 1:1. The pitches follow from the tile:

- Column pitch: the smallest multiple of 1.728 um that leaves a channel of at
  least 4 um. For the planning tile, 34 steps give 58.752 um and a channel of
  4.752 um.
- Row pitch: the smallest multiple of 1.728 um that leaves at least 7 um for
  the central channel, which carries the clock trunk and the broadcast nets.
  36 steps give 62.208 um and a channel of 7.128 um.

Both channels are under the statement of work's 10 um.

Die and top region
------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Extent (planning figures)
     - um
   * - Top region width
     - 55.296
   * - Channel between the top region and column 0
     - 5.184
   * - Eight columns (7 x 58.752 + 54.000)
     - 465.264
   * - East strip
     - 5.184
   * - **Die width**
     - **530.928**
   * - South strip for port buffers
     - 5.184
   * - Two rows (62.208 + 55.080)
     - 117.288
   * - North strip for port buffers
     - 5.184
   * - **Die height**
     - **127.656**

The outline is 4.16:1. Column 0 starts at x = 60.480 um and the south row at
y = 5.184 um, both on the 1.728 um grid.

Macros 0 to 3 stand along the south side of the top region and macros 4 to 7
along its north side, each 8.36 by 33.6 um. They form facing pairs (MY beside
R0) whose pins, all on one long edge, face a common channel of about 6 um,
which has room for the hold buffers that the macro inputs need. The formation
adders and the pre-skew lines fill the band of about 46 um between the two
sets, and end at the region's east edge, where the south bus leaves for tile 0
and the north bus for tile 15.

Utilization
-----------

- **Tile:** the tile's cells and taps over its core, 68%.
- **Top:** the top's own cells over the free area of the top region, 62%. The
  free area is the region west of column 0 less the macros and their halos.
  The channels and strips hold only repeaters, ties and port buffers, and are
  left out. The whole-die figure, which counts macros and tiles as used, would
  read about 81% and says nothing about the top's own cells.

With a halo of 1 um round each macro, the planning region of 55.296 by
117.288 um (6,485.6 um2) less eight macros with halos (8 x 10.36 x 35.6 =
2,950.5 um2) leaves 3,535.0 um2, which holds 2,191.7 um2 of cells at 62%. The
top's cells need about 1,700 um2 before scan and repair, so the region has
about 29% to grow.

Pin plan
--------

Pins on the west and east edges are on M4 or M6, and pins on the north and
south edges on M5. Every inter-tile and feedthrough pin has its partner on the
same layer and track. With the tile origins on the grid above, that holds when
these pairs share a coordinate inside the tile:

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
``tile_index``, ``scan_en`` and ``test_mode``. The ADC and feedthrough pins
sit under the samples they carry.

At the top, the ADC pins of column c's two tiles lie on the south edge under
column c, and the output pins of those tiles on the north edge above it. The
south tile takes its own samples and carries the north tile's samples up
through its feedthrough (``ft_in`` to ``ft_out``). The north tile carries the
south tile's results up to the north edge the same way. Twelve of the 60
feedthrough bits of a south tile are unused and tied. ``out_valid`` comes
from tile 15. The delay word, the strobe, APB, clocks, resets, ``scan_in``,
``scan_en`` and ``test_mode`` enter on the west edge, and ``scan_out`` leaves
on the east edge. A project script counts the misaligned pins, and the target
is zero.

Timing budgets
==============

Budgets count from the mean clock arrival at the registers of the level. The
top's tree is balanced to the tiles' flops, so a tile's budgets and the top's
meet on one arrival. A cycle leaves 677.9 - 20 = 657.9 ps for logic, wires and
setup. Delays given as "estimate" are for LVT at SS before the 5% derate.

Exchange and delay bus
----------------------

The path runs from the sender's register through a buffer, its pin, a channel
of at most 7.128 um and the receiver's buffer to the 4:1 select and the C
register (the delay-bus hop has no select).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Segment
     - Budget (ps)
     - Estimate (ps)
   * - Sender, clock to pin (output delay 345)
     - 312.9
     - 130
   * - Channel and skew between the two tiles' flops
     - 32.1
     - 10
   * - Receiver, pin to setup (input delay 345)
     - 312.9
     - 125
   * - Uncertainty
     - 20
     -
   * - Cycle
     - 677.9
     -

The exchange is the path the statement of work names as the main risk, so
each side keeps more than twice its estimate.

Feedthroughs and ports
----------------------

The ADC path to a north tile passes the south tile's feedthrough, and the
output path of a south tile passes the north tile's.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ADC path to a north tile
     - ps
   * - Outside (ADC input delay)
     - 270
   * - South strip port buffer and wire to the south tile
     - 60
   * - South tile feedthrough
     - 115
   * - Row channel
     - 10
   * - North tile, pin to the A register's setup
     - 202.9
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
     - 142.9
   * - Row channel
     - 10
   * - North tile feedthrough
     - 115
   * - North strip port buffer and wire to the pin
     - 85
   * - Outside (output delay)
     - 305
   * - Uncertainty
     - 20
   * - Cycle
     - 677.9

The J register clock to output with a port load is about 95 ps and the buffer
after it about 35 ps, which leaves 13 ps. That is why the J registers sit at
the tile's north edge, and why the feedthrough and port buffers on these paths
are LVT. The feedthrough estimate is 105 ps.

Broadcasts
----------

``blk_valid`` and the synchronized ``rst_n`` leave registers in the top and
reach all sixteen tiles in one cycle, up to about 470 um away, through
buffered nets. We give the top 420 ps from its clock to the farthest tile pin,
and the tile keeps 237.9 ps for its own fanout and setup. ``tile_index`` is a
strap tied at the top and is timed as an input at 0 ps. In ``shift``,
``scan_en`` arrives at the top's pin at 3 ns, and we give it 2 ns to reach
every tile pin, which leaves the tile 4.98 ns for its own tree.

Scan ports of a tile (shift)
----------------------------

The lockup latch at ``scan_out`` opens at the falling edge, 5 ns into the
cycle. With an output delay of 4.4 ns the tile must drive ``scan_out`` by 5.58
ns, and with an input delay of 5.6 ns on ``scan_in`` it keeps 4.38 ns to its
first flop. That leaves 20 ps for the channel between tiles.

Tile budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Port
     - Budget (ps)
     - Mode
   * - ``xw_in``, ``xe_in``, ``xn_in``, ``xs_in``, ``dly_in``
     - in 345
     - ``func``
   * - ``xw_out``, ``xe_out``, ``xn_out``, ``xs_out``, ``dly_out``
     - out 345
     - ``func``
   * - ``adc_data``
     - in 455
     - ``func``
   * - ``out_data``, ``out_valid``
     - out 515
     - ``func``
   * - ``ft_in`` to ``ft_out``
     - at most 115
     - ``func`` (combinational)
   * - ``blk_valid``, ``rst_n``
     - in 420
     - ``func``
   * - ``tile_index``
     - in 0
     - both
   * - ``scan_en``
     - in 5,000
     - ``shift``
   * - ``test_mode``
     - none
     - held at 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in 5,600
     - ``shift``
   * - ``scan_out``
     - out 4,400
     - ``shift``

Every minimum delay is 0, so each side closes hold alone as though the data
reached the pin at the mean clock arrival. The sender's own clock to output at
FF covers the skew between two tiles, and flat timing across the hierarchy at
FF checks it. The ``adc_data`` budget covers the south tile too, whose pins
are reached 125 ps earlier.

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

- Tiles have M1 and M2 rails and straps up to M6, with their supply pins on
  M6. The top drops M7 straps onto the tiles' M6 straps and carries power on
  an M8 and M9 mesh, with its pins on M9.
- The statement of work allows a static IR drop of 2% on each rail. The drops
  of the two levels add, so we give 0.5% to the tile and 1.5% to the top.
  Each table macro counts as 2 mW.
- Cells are LVT first, RVT where timing allows, and SLVT only where needed. A
  project script holds SLVT to 28% of each level's cells.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Value
     - Source
   * - Tile cells
     - 20,000
     - planning figure
   * - Top cells, own
     - 16,000
     - planning figure
   * - All cells
     - 336,000
     - planning figure
   * - Tile outline
     - 54.000 x 55.080 um
     - planning figure
   * - Column and row pitch
     - 58.752 and 62.208 um
     - planning figure
   * - Top region
     - 55.296 x 117.288 um
     - planning figure
   * - Die
     - 530.928 x 127.656 um
     - planning figure
   * - Table macros
     - 8 x 128 x 64 bits
     - fixed
