=========================
Plumbago-FJC integration
=========================

``fjc_top`` is a hard macro for one polarization, so the chip places two. It
takes the 768-bit ADC bus of the deskew block on its south edge and drives the
960-bit result bus to the equalizer from its north edge. The delay word, the
strobe and APB enter on the west edge. These notes cover what chip integration
needs beyond the port list and register map in Plumbago-FJC interface
(sections Ports and Registers), which are not repeated here.

Outline and layers
==================

- The die is 547.668 um by 131.760 um (72,160.7 um2), with the origin at its
  south-west corner. Its abstract is ``fjc_top.lef`` (section Hand-off).
- Signals use M1 to M7. M8 and M9 carry the macro's own supply mesh, and the
  supply pins are the M9 straps (section Power).
- The abstract closes M1 to M8 over the whole die and M9 between the supply
  straps, so the chip routes no wire across the macro. Chip wires may run up
  to the die's edge on every layer; the macro keeps no halo of its own beyond
  its outline, and its edge strips (3.456 um on the south and east sides,
  3.510 um on the north) hold only its port buffers and fill.
- Pin sides and layers are in section Pins, and every pin's position in the
  pin order files.

Clocks
======

- ``clk`` runs at 1.475 GHz and ``pclk`` at up to 100 MHz, with no phase
  relation between them. Neither may stop while its domain is being reset.
  Either may stop at other times. A crossing bound that needs the stopped
  clock then counts from its restart.
- The macro's tree is balanced so that the top's flops, the table macros'
  read clocks and the tiles' flops share one arrival. The insertion from the
  ``clk`` pin is at most 650 ps to every flop. The chip's tree balances the
  deskew block and the equalizer against the mean arrival below.

.. list-table:: Clock insertion from the pin to every register (flat timing, top-r06)
   :header-rows: 1
   :widths: 14 10 18 30 28

   * - Clock
     - Corner
     - Mean at the top's flops
     - Every flop, earliest to latest
     - Spread inside one tile
   * - ``clk``
     - SS
     - 381.1 ps
     - 349.6 to 427.9 ps (50,444 pins)
     - about 72 ps (tile 0: 355.4 to 427.9 ps)
   * - ``clk``
     - FF
     - 242.1 ps
     - 221.4 to 276.0 ps
     - about 46 ps (tile 0: 230.0 to 276.0 ps)
   * - ``pclk``
     - SS
     - 81.7 ps
     - 73.0 to 99.8 ps (88 pins)
     - no tile registers
   * - ``pclk``
     - FF
     - 50.1 ps
     - 43.9 to 62.1 ps
     - no tile registers

The mean is the layout's own timing (``build/fjc_top/final_timing.txt`` and
the hand-off constraints' reference, section Hand-off); the ranges are from
flat timing, which reads the early and late arrival of every register with
the 5% derates. The tiles' means lie within 4 ps of the top's (377.3 to 381.3
ps at SS). The skew between the top's own registers is 9 ps by sign-off (run
top-r06).

- Port budgets count from that mean arrival, as Plumbago-FJC interface,
  section Ports, gives them.
- In scan shift both clocks run at 100 MHz and are driven in phase by the
  tester. No chain mixes the two clocks.
- In scan capture the tester pulses ``clk`` and ``pclk`` one at a time, never
  together, in the order that the patterns give, and the shift-mode constraints time no hold between the two
  clocks on that condition. A capture pulse on both clocks at once can fail on
  good parts at the crossings from ``pclk`` to ``clk``, since ``pclk`` reaches
  the APB flops about 190 ps before ``clk`` reaches the top's core flops at FF
  (table above).

Resets
======

Both resets are active low, may be asserted at any time and must stay low for
at least 40 ns and four ``pclk`` periods, alone or together, with both clocks
running (Plumbago-FJC interface, section Resets). The same length holds from
any state at power-up. The macro synchronizes the release itself. A reset of one domain leaves the other running, and the table keeps
its contents through both.

The bring-up order is:

#. Hold ``rst_n`` and ``presetn`` low for that length with both clocks
   running, then release them in either order.
#. Keep ``adc_valid``, ``dly_valid`` and ``dly_sync`` low for the first two
   ``clk`` edges after ``rst_n`` rises, since the macro ignores them there.
#. Load the table and the configuration, and start the sequence, as below.

After a reset of the core alone, the macro resends the configuration that APB
holds, and STATUS.BUSY reads 1 until the core has it. Every slot then gets row
0 until the resent configuration is taken, at a slot that the system cannot
know, so the system strobes again once a read of STATUS set up after ``rst_n``
rose shows BUSY 0. After a reset of the APB side alone, the configuration
returns to its reset values, which turn the jitter off at the next pass.
Software writes its configuration again, and once BUSY reads 0 the system
strobes again.

Loading the table and starting the sequence
===========================================

#. Write 0 to TBL_INDEX, then write the entries to TBL_DATA in order. The index
   advances by itself, so a sequence of L samples takes L writes after one
   index write. Element j goes to row j div 48, entry j mod 48.
#. A measured sequence of period P is unrolled to L, the least common multiple
   of P and 48, which must not exceed 6,144. A 64-sample period, for example,
   is written three times over, 192 entries in 4 rows.
#. Write L/48 - 1 to SEQ_LEN and 1 to CTRL, and poll STATUS until BUSY
   reads 0.
#. Assert ``dly_sync`` for one cycle, SYNC_LEAD cycles before the block whose
   sample 0 is element 0 of the sequence. The sequence then repeats every
   L/48 cycles, valid or not, until the next strobe.
#. A delay word applies DLY_LEAD cycles after it is sampled with
   ``dly_valid``.

From release 1.1, SAT_SEEN also reports entries that saturate with no delay
word yet, since ``W`` is 0 until the first word. Software that strobes before
the timing-recovery loop sends its first word can read SAT_SEEN after the
strobe to learn whether an entry of the running pass lies outside -256 to
255 on its own. Release 1.0 left the flag at 0 until the first word.

The sequence is indexed by time. After a gap in ``adc_valid``, or any other
loss of alignment, the system strobes again. A table entry may be rewritten
while the sequence runs. A read of the row being written then sees the old or
the new value of that entry.

Power
=====

- The supply pins are ``VDD`` and ``VSS``, the M9 straps of an M8 and M9
  mesh, 1.6 um wide at a pitch of 10.8 um over the whole macro (50 ``VDD``
  and 51 ``VSS`` pin shapes). The chip's grid must connect to them across the
  whole macro, not along its edges only, from M9 or a layer above it; M8 and
  M9 are the macro's own, and the chip's grid keeps off them inside the
  outline.
- The macro's share of the static IR drop of 2% on each rail is 1.5% in the
  top and 0.5% in the tiles. Measured with ideal supplies at the M9 pins, the
  worst rail drops 1.30% in the top (run top-r06, an estimate, since the table
  macros' power is assumed) and 0.39% in a tile (run tile-r05). The chip's own
  drop to the M9 pins comes on top of it.
- Signals are routed on M1 to M7. M8 and M9 above the macro carry power only.

Power at the testbench's sustained workload, by the sign-off command's power
check, at the typical corner (TT, 0.70 V, 25 C), with the activity of the
testbench's workload window (3,241.5 to 4,485 ns of the run, every lane
busy) from a simulation without cell delays, so glitch power is left out:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Part
     - Power
     - Source
   * - One tile
     - 16.81 mW
     - run tile-r05, the tile's own testbench
   * - Sixteen tiles
     - 268.97 mW
     - each counted with its own run's 16.81 mW (run top-r06)
   * - The top's own cells
     - 11.66 mW
     - run top-r06
   * - Eight table macros, 2 mW each
     - 16.00 mW
     - estimate: the limits' figure for the macro
   * - Whole block with the macros at 2 mW
     - 296.6 mW
     - sum of the rows above
   * - Whole block as sign-off counts it
     - 331.6 mW
     - run top-r06: each macro at 6.37 mW, its Liberty's internal power at
       the workload (4.37 mW) plus the 2 mW; an estimate

Leakage is 1.05 mW of the top's figure and 0.02 mW of a tile's, at TT. The
slow and fast corners' power was not run.

Release 1.2 recovers power in the tile only (run lp-r01), and its top is
the block top's layout with that tile and 32 hold buffers in front of ADC
tile pins (run lp-r04):

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Part
     - Power
     - Source
   * - One tile
     - 16.23 mW
     - run lp-r01, against 16.81 mW in release 1.0 and the goal of 15.13 mW
   * - Whole block as sign-off counts it
     - 322.8 mW
     - sign-off of release 1.2's top (run lp-r04): the block top's figure
       less sixteen times 0.58 mW; an estimate, as above

APB
===

The register map, the access rules and the crossing times are in
Plumbago-FJC interface, sections Registers, APB transfers and Crossing
times. Every transfer completes with ``apb_pready``; ``apb_pslverr`` is as
that section gives it.

Timing at the ports
===================

Each interface's port budget (specification, port budgets; Plumbago-FJC
interface, section Timing at the ports) is the share of the period outside
the macro, counted from the mean clock arrival at the macro's registers. The
table sets the top's Liberty view beside it, at SS and FF: the worst setup
and hold time at the interface's input pins, or the longest and shortest
clock to output at its output pins, read from the view at a 20 ps transition
on the clock and data pins and the constraints' 3 fF load. The margins are

- for an input, setup: period - setup time - (mean arrival + outside
  maximum); hold: mean arrival + outside minimum - hold time;
- for an output, setup: period + mean arrival - outside maximum - longest
  clock to output; hold: shortest clock to output - (mean arrival + outside
  minimum).

A positive margin is what the macro leaves beyond its budget, before the
chip's own derates and clock uncertainty, which the view leaves out and the
chip's timer adds. The sign-off of the macro itself times the same ports with
the 5% derates and the uncertainties (20 ps setup, 8 ps hold) in its
constraints; its slacks are in the README. The scan ports are shown in the
functional mode, as the view carries it; in shift mode their budgets are 3 ns
of a 10 ns period.

.. include:: budgets_table.rst

The resets have no clocked budget: each must reach every register within one
period of its own clock (``set_max_delay`` in the constraints).

What rests on the typical-only table view
=========================================

The kit's table macro (``fakeregfile_128x64``) has a typical view only, which
every corner reads, with its cell delays derated by 10%. So these figures are
estimates:

- the timing of every path into and out of the eight table macros: the read
  address and enable (``clk``), the read data into the table registers, and
  the APB write port (``pclk``). Run boundary-r01, section Paths through the
  table macros, measures each against the view's uncertainty at SS and FF;
  all keep more slack than the allowance, and the tightest is the write port,
  12.5 ps of hold at FF against 5 ps;
- the power and static drop of the top, which count 2 mW for each macro;
- the macros' layout, which is an empty cell in the GDS, so the deck and the
  router see only their abstract.

Open items
==========

- The eight table macros' views are typical-only (above).
- The sign-off deck samples 154 of the top's 770 windows, as the command
  draws them; four draws passed, and windows that no draw reached are not
  checked.
- The top's utilization is 64.87% by the project's check, inside the
  specification's 62 +/- 3% by 0.13 points.
- Hold is thin at the top: 6.5 ps at FF in release 1.0, on a scan link
  between two table registers (sign-off and flat timing agree, top-r06), and
  in release 1.5's block top 5.1 ps by sign-off and 3.3 ps in flat timing,
  from an ``adc_data`` input into a tile's exchange register (eco-r02).
- Under ``test_mode``, ``out_valid`` at the first edge after a reset's fall
  and the APB side's response to a reset shorter than a ``pclk`` period are
  not specified, and the testbench leaves them open.
- The floorplan departs from the plan of record's macro arrangement (four
  per long edge): three along each long edge and a pair at the west edge
  (Plumbago-FJC plan, section Top region).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - South
     - ``adc_valid``, near the west end, and ``adc_data``. The bits for
       column c's two tiles lie under column c, so the order follows the
       folded rows: samples 3c to 3c + 2 and 45 - 3c to 47 - 3c together.
   * - North
     - ``out_data``, with the same folding above each column, and
       ``out_valid`` above column 0
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``dly_*``, ``apb_*``,
       ``scan_en``, ``test_mode``, ``scan_in``
   * - East
     - ``scan_out``

North and south pins are on M5, west pins on M6 and east pins on M4. The outline
and the pin plan are in Plumbago-FJC plan, sections Pitches and die and Pin
plan. The pin order files (section Hand-off) give every
pin's position, and the deskew block and equalizer should follow them to keep
the bus short.

Hand-off
========

``make handoff`` builds whatever is missing or out of date from the checkout
and collects the files below into ``build/handoff/fjc_top``,
``build/handoff/fjc_top_eco`` and ``build/handoff/fjc_tile``. Each folder
also holds ``MANIFEST.sha256``, the checksums of every file in it. The chip
places ``fjc_top``, whose GDS already contains the tiles. The tile's own files
come with it for hierarchical timing and for checks inside the top.

The block top of release 1.5 is in ``fjc_top_eco`` (the level of release
1.1, whose ECO it replaces), with release 1.0's tile, and its files keep the
names of the top's. ``fjc_top`` holds release 1.0's top, for comparison.
``fjc_top_eco/CHANGES.txt`` says which files differ from release 1.0's. The
abstract and the pin order must not differ, and ``make handoff`` fails if
they do. The layout, netlist, parasitics, timing models and constraint files
are those of the new layout (section Release 1.5).

Release 1.2 is in ``fjc_tile_lp`` and ``fjc_top_lp`` and release 1.3 in
``fjc_tile_fast`` and ``fjc_top_fast``, under the levels' own design names.
Their ``CHANGES.txt`` compares release 1.2's top with the block top and the
grade with release 1.0. The block's abstract must equal release 1.0's, and the pin
order that ``make pin-orders`` writes from each later release's own layout
must equal release 1.0's committed file, the first line, which names the
layout, aside. Each folder carries the committed pin order. ``make handoff``
also holds the files of releases 1.0 to 1.3 to the checksums of release
1.2's and 1.3's clean-clone runs (``eco/handoff-1.2.sha256`` and
``eco/handoff-1.3.sha256``), the SPEF aside, since its header carries the
date, so that a change of a shared script cannot move an earlier release
unseen. The tops that release 1.5 lays out again, and every top's shift-mode
constraints, which now state the capture protocol, are left out of those
lists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (top shown)
     - Contents
   * - ``fjc_top.gds``
     - Merged layout. The table macros are empty cells, because the kit has
       no layout for them.
   * - ``fjc_top.lef``
     - Abstract of the die, 547.668 by 131.760 um, with every port. M1 to M8
       are closed over the whole block, and M9 is closed between the supply
       straps, which are the ``VDD`` and ``VSS`` pins. The tile's abstract
       leaves its M6 supply straps open in the same way.
   * - ``fjc_top_ss.lib``, ``fjc_top_tt.lib``, ``fjc_top_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C). Each corner is written in a session of its own, from the
       final SPEF and the tiles' models of the same corner.
   * - ``fjc_top.v``
     - Final netlist with the scan chains, without tap and fill cells
   * - ``fjc_top.spef``
     - Parasitics of the level's own nets. The tiles' wires are inside their
       models.
   * - ``fjc_top_func_ss.sdc``, ``fjc_top_func_ff.sdc``,
       ``fjc_top_shift_ss.sdc``, ``fjc_top_shift_ff.sdc``
     - Constraints of the functional and scan shift modes at each corner, as
       signed off, written out as plain SDC. Each port budget counts from a
       named reference register (``-reference_pin``), the one nearest the
       mean clock arrival at that corner with arrivals rounded to 0.1 ps
       (the lowest name among equals), so the files need nothing but the
       netlist. From release 1.2 the rounding keeps a drift of the mean far
       under a picosecond from naming another register.
   * - ``fjc_top_pins.csv``
     - Pin order, as committed in ``doc/pins``

The models leave out the input driver and the design-wide 5% derate, because
the level above applies its own. The top's models keep the 10% on the table
macros, which stands for their typical-only view. The models carry the
functional mode.

``make handoff`` writes the constraint files from the project's constraints
on the final layout (``scripts/handoff_sdc.tcl``), and reads each hand-off
set (netlist, SPEF, the Liberty of the corner, and the file) back into a
fresh OpenSTA session. It fails on a constraint that finds no object, on an
unconstrained endpoint, or on a worst slack more than 1 ps from the layout's
own timing of that corner and mode, and a self-test sees it fail on three
faulty copies. Two things an integrator's timer needs beyond the files:

- In shift mode, OpenSTA passes no rising edge through an ``ICG`` cell whose
  test enable is held at 1, which leaves the flops behind each clock gate
  unclocked. The read-back makes each gate's ``SE`` pin a don't-care
  (``set_logic_dc``, an OpenSTA command outside SDC); a timer that passes the
  edge needs nothing.
- 19 endpoints of the top in shift mode and none in the functional mode are
  bounded only by a path-delay bound from an unclocked reset port (``rst_n``
  into the tiles and ``presetn`` to ``apb_pready``), with no hold check, as
  the constraints give the resets. OpenSTA's check_setup lists them as
  unconstrained; the read-back counts them apart.

The timing through the table macros rests on their typical-only view, so
every figure that passes through them is an estimate (section What rests on
the typical-only table view). The README gives the state of sign-off.

Pin orders
----------

``doc/pins/fjc_top_pins.csv`` and ``doc/pins/fjc_tile_pins.csv`` list every
signal pin by edge, in order along the edge, with its direction, layer, the
offset of its near side from the start of the edge and its width. South and
north edges start at the west corner, west and east edges at the south
corner. The supply pins are straps over the whole block and stand in the LEF
only. ``scripts/pin_order.py`` writes the files from the final DEF
(``make pin-orders``), and ``make check-pin-orders``, which ``make handoff``
runs first, fails when they differ from the layout.

The files follow the pin plan of Plumbago-FJC plan, section Pin plan. In the
tile, each pin shares its offset with its partner on the opposite edge
(``xw_in`` with ``xe_out``, ``adc_data`` with ``ft_out``, and so on), so that
abutted tiles meet on one track. At the top, every ADC and output pin sits on
the track of the tile pin that it connects to, at the column's origin plus
the tile's offset. The bits of the two tiles of a column therefore alternate
along the edge (``adc_data[720]``, ``adc_data[0]``, ``adc_data[721]`` and so
on under column 0), and the pattern repeats at the column pitch of
63.936 um.

Release 1.5
===========

Release 1.5 mends four faults at the resets in the block top, the grade and
the derivative, and each was laid out again (Plumbago-FJC release 1.5). For
the chip, the function at the resets is as Plumbago-FJC interface, section
Resets, now gives it, and a TBL_DATA write reaches the macros one ``pclk``
edge after its transfer. The outline, pins, pin order and abstract are those
of the earlier releases. The block top's figures (run eco-r02):

- The mean clock arrival at the block's registers, from which the port
  budgets count, is 393.4 ps at SS and 250.3 ps at FF for ``clk``, and
  92.7 and 55.4 ps for ``pclk``.
- Flat timing reads 351.8 to 428.5 ps of insertion at SS and 226.8 to
  276.3 ps at FF, under the 650 ps cap.
- The block draws 332.14 mW at the sustained workload, TT, with a static drop
  of 1.23%. Both are estimates.

The block top's view against its budgets, at SS and FF:

.. include:: budgets_table_1.5.rst

1.6 GHz grade
=============

Release 1.3 is the block at 1.6 GHz (``build/handoff/fjc_top_fast``, with its
tile in ``build/handoff/fjc_tile_fast``), and release 1.5 lays its top out again.
Its abstract, pins and pin order
are release 1.0's, so it takes the same place in the floorplan and the same
wiring. What differs for the chip:

- ``clk`` runs at up to 1.6 GHz (625 ps), with the same uncertainties;
  ``pclk`` and the shift clock stay at 100 MHz.
- The core-clock port budgets outside the block are 249 ps for the ADC bus,
  342 ps for the delay word and strobe and 282 ps for the output bus,
  counted from the mean clock arrival at the block's registers as before. The
  APB and scan budgets are unchanged.
- Insertion delay to the block's registers is 363.4 to 441.7 ps at SS and
  233.1 to 287.6 ps at FF (flat timing, run fast-r02), under the 650 ps cap.
- The block draws 365.84 mW at the sustained workload, TT, and its static
  drop is 1.30% with the bumps of the top's grid (sign-off, run fast-r02).
  Both are estimates, since the table macros have a typical-only view. One
  tile draws 18.73 mW with a drop of 0.35% (fast-r01).
- The hand-off constraints of the grade are written from its own
  constraints (``fjc_top_fast_*.sdc`` in the hand-off folder), each budget
  counted from a named reference register, as for the earlier releases.

The grade's top view against its budgets, at SS and FF:

.. include:: budgets_table_1.3.rst

Long-table derivative
=====================

Release 1.4 is ``fjc_top_long``, the block with a jitter table of 256 rows
for sequences of up to 12,288 samples (``build/handoff/fjc_top_long``, under
the design's name ``fjc_top``, with release 1.0's tile), laid out again in
release 1.5. Its function, ports, port budgets and clocking are the block's.
What differs for the chip:

- **Outline.** 589.140 by 131.760 um (77,625.1 um2), 41.472 um wider than
  the block, with an abstract of its own. The supply pins are the M9 straps,
  at the block's 10.8 um pitch and offset from the west edge.
- **Pins.** Every edge keeps release 1.0's pin order and layers. The west
  and east pins keep their offsets. The south and north pins lie 41.472 um
  further east, with the tile columns, except ``adc_valid``, which stands at
  76.080 um from the west corner (35.280 um in the block). The derivative's
  pin order is ``fjc_top_pins.csv`` in its folder (``doc/pins/fjc_top_long_pins.csv``).
- **Registers.** Software that loads more than 128 rows must tell the
  derivative by its ID.

  .. list-table::
     :header-rows: 1
     :widths: 20 40 40

     * - Register
       - Block
       - Derivative
     * - ID
       - 0x464A4301
       - 0x464A4302
     * - SEQ_LEN.ROWS_M1
       - [6:0], 1 to 128 rows
       - [7:0], 1 to 256 rows
     * - TBL_INDEX.ROW
       - [12:6], 0 to 127
       - [13:6], 0 to 255
     * - TBL_DATA index wrap
       - after row 127 entry 47
       - after row 255 entry 47

  A full table is 12,288 TBL_DATA writes, about 246 us at 100 MHz with no
  wait states.
- **Clock.** The port budgets count from the mean clock arrival at the
  block's registers, as before, which lies later in the derivative: 415.1 ps
  at SS and 269.5 ps at FF, against 393.4 and 250.3 ps in the block top of
  release 1.5. Flat timing reads 362.0 to 451.9 ps of insertion at SS, under
  the 650 ps cap (run long-r03).
- **Power.** 382.94 mW at the sustained workload, TT, against 332.14 mW, and
  a static drop of 1.14% on VDD and 1.29% on VSS against the top's share of
  1.5% (run long-r03). Both are estimates, since the sixteen table macros
  count 2 mW each by assumption.

The derivative's top view against its budgets, at SS and FF:

.. include:: budgets_table_1.4.rst
