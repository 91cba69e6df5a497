=========================
Plumbago-FJC integration
=========================

``fjc_top`` is a hard macro for one polarization, so the chip places two. It
takes the 768-bit ADC bus of the deskew block on its south edge and drives the
960-bit result bus to the equalizer from its north edge. The delay word, the
strobe and APB enter on the west edge. These notes cover what chip integration
needs beyond the port list and register map in Plumbago-FJC interface.

Clocks
======

- ``clk`` runs at 1.475 GHz and ``pclk`` at up to 100 MHz, with no phase
  relation between them. Neither may stop while its domain is being reset.
- The macro's tree is balanced so that the top's flops, the table macros'
  read clocks and the tiles' flops share one arrival. The insertion from the
  ``clk`` pin is at most 650 ps to every flop. The mean arrival is about
  381 ps at SS and 242 ps at FF, and flat timing puts every flop between 349
  and 428 ps at SS (run top-r05). Plumbago-FJC plan, section Clock tree,
  gives the figures by level and corner, and the chip's tree balances the
  deskew block and the equalizer against them.
- Port budgets count from that mean arrival, as Plumbago-FJC interface,
  section Ports, gives them.
- In scan shift both clocks run at 100 MHz and are driven in phase by the
  tester. No chain mixes the two clocks.

Resets
======

Both resets are active low, may be asserted at any time and must stay low for
the minimum length in Plumbago-FJC interface, section Resets, with both clocks
running. The macro synchronizes the release
itself. A reset of one domain leaves the other running, and the table keeps
its contents through both.

We expect this bring-up order:

#. Hold ``rst_n`` and ``presetn`` low for that length with both clocks
   running, then release them in either order.
#. Keep ``adc_valid``, ``dly_valid`` and ``dly_sync`` low for the first two
   ``clk`` edges after ``rst_n`` rises, since the macro ignores them there.
#. Load the table and the configuration, and start the sequence, as below.

After a reset of the core alone, the macro resends the configuration that APB
holds, and STATUS.BUSY reads 1 until the core has it. The row of the sequence
is then unknown, so the system must strobe again once BUSY reads 0. After a
reset of the APB side alone, the configuration returns to its reset values,
which turn the jitter off at the next pass, and software must write it again.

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

The sequence is indexed by time. After a gap in ``adc_valid``, or any other
loss of alignment, the system strobes again. A table entry may be rewritten
while the sequence runs. A read of the row being written then sees the old or
the new value of that entry.

Power
=====

- The supply pins are the M9 straps of an M8 and M9 mesh, 1.6 um wide at a
  pitch of 10.8 um over the whole macro. The chip's grid must connect to them
  across the whole macro, and not along its edges only.
- The macro's share of the static IR drop of 2% on each rail is 1.5% in the
  top and 0.5% in the tiles. Measured with ideal supplies at the M9 pins, the
  worst rail drops 1.30% in the top (run top-r05, an estimate, since the table
  macros count as 2 mW) and 0.39% in a tile (run tile-r05). The chip's own
  drop to the M9 pins comes on top of it.
- The figures assume 2 mW for each of the eight table macros. The power of the
  logic comes from the sustained workload of the testbench.
- Signals are routed on M1 to M7. M8 and M9 above the macro carry power only.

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
and collects the files below into ``build/handoff/fjc_top`` and
``build/handoff/fjc_tile``. Each folder also holds ``MANIFEST.sha256``, the
checksums of every file in it. The chip places ``fjc_top``, whose GDS already
contains the tiles. The tile's own files come with it for hierarchical timing
and for checks inside the top.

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
   * - ``fjc_top_view_ss.sdc`` and the TT and FF copies
     - The functional constraints that the models were written with
   * - ``fjc_top.v``
     - Final netlist with the scan chains, without tap and fill cells
   * - ``fjc_top.spef``
     - Parasitics of the level's own nets. The tiles' wires are inside their
       models.
   * - ``fjc_top_func.sdc``, ``fjc_top_shift.sdc``
     - Constraints of the functional and scan shift modes, as signed off
   * - ``fjc_top_pins.csv``
     - Pin order, as committed in ``doc/pins``

The models leave out the input driver and the design-wide 5% derate, because
the level above applies its own. The top's models keep the 10% on the table
macros, which stands for their typical-only view. Every SDC file takes the
reference point of the port budgets from the sign-off command's SDC helper,
so a timer that reads them must load it too.

The timing through the table macros rests on their typical-only view, so
every figure that passes through them is an estimate. The README gives the
state of sign-off.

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
