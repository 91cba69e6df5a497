======================
Plumbago-FJC interface
======================

``fjc_top`` corrects the sampling jitter of one polarization. Every core
clock cycle it takes a block of 48 complex samples, delays each sample by its
own fraction of a sample, and drives 48 interpolated samples. The delay of a
sample is the delay word from the timing-recovery loop plus that sample's entry
in a jitter sequence, which software loads into a table over APB. This note
gives everything that can be seen at the ports and registers. How the block
is built is in Plumbago-FJC plan.

Edges are rising edges of ``clk`` unless ``pclk`` is named. An input is
sampled at an edge, and a block or delay word "at edge c" is the one sampled
there. Every edge is a slot, whether or not a block arrives in it.

Ports
=====

Budgets count from the mean clock arrival at the registers of the macro, in
picoseconds, as a minimum and a maximum input or output delay. They apply in
the functional mode (``func``) unless the shift mode is named.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 9 13 53

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.475 GHz (period 677.9 ps)
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, up to 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asserted asynchronously
   * - ``presetn``
     - in
     - 1
     - none
     -
     - APB reset, active low, asserted asynchronously
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - in 0 to 270
     - The block on ``adc_data`` is valid
   * - ``adc_data``
     - in
     - 768
     - ``clk``
     - in 0 to 270
     - 48 complex samples
   * - ``dly_valid``
     - in
     - 1
     - ``clk``
     - in 0 to 370
     - ``dly_word`` carries a new delay word
   * - ``dly_word``
     - in
     - 10
     - ``clk``
     - in 0 to 370
     - Delay word from the timing-recovery loop
   * - ``dly_sync``
     - in
     - 1
     - ``clk``
     - in 0 to 370
     - Strobe that restarts the jitter sequence
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - out 0 to 305
     - ``out_data`` carries a block of results
   * - ``out_data``
     - out
     - 960
     - ``clk``
     - out 0 to 305
     - 48 complex results
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - in 0 to 5000
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - in 0 to 5000
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - in 0 to 5000
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - out 0 to 5000
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - out 0 to 5000
     - Low while the APB logic is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - out 0 to 5000
     - Transfer error
   * - ``scan_en``
     - in
     - 1
     - shift
     - in 0 to 3000
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode, held for the whole test
   * - ``scan_in``
     - in
     - 13
     - shift
     - in 0 to 3000
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 13
     - shift
     - out 0 to 3000
     - Scan chain outputs

In the shift mode both clocks run at 100 MHz. The scan budgets are the
project's own, and leave 3 ns of the 10 ns shift period to the tester's pads
and wires. ``scan_en`` and ``test_mode`` are held at 0 in the functional mode,
and ``test_mode`` at 1 throughout a test.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Format
   * - Input sample n (0 to 47)
     - ``adc_data[16n+15:16n]``. I in ``[16n+7:16n]`` and Q in
       ``[16n+15:16n+8]``, each 8-bit two's complement
   * - Output sample n
     - ``out_data[20n+19:20n]``. I in ``[20n+9:20n]`` and Q in
       ``[20n+19:20n+10]``, each 10-bit two's complement with the same LSB as
       the input
   * - Delay word, table entry
     - 10-bit two's complement in units of 1/256 sample (-512 to 511)

Function
========

Delays
------

For every slot c the core forms 48 delays::

    d[n] = sat(W + J[n]),  n = 0 .. 47,  saturated to -256 .. 255

``W`` is the last ``dly_word`` sampled with ``dly_valid`` = 1 at an edge no
later than c - DLY_LEAD since the core reset, or 0 if there is none. ``J[n]``
is entry n of the table row that slot c gets, or 0 when the pass that the row
belongs to has JITTER_EN = 0 (see Jitter sequence). The sum is taken in 11
bits, so it never wraps. The delay splits into ``k = d >> 8`` (0 or -1) and
``mu = d & 255`` (0 to 255).

A positive delay makes the output an earlier point of the input: output n is
the input interpolated at position ``n - d/256``.

Window
------

With ``m = n - k``, the four taps of sample n are::

    x1 = x[m+1],  x0 = x[m],  xm1 = x[m-1],  xm2 = x[m-2]

``x[i]`` for 0 <= i <= 47 is sample i of the block at edge c. Indices below 0
take sample i + 48 of the block at edge c - 1, and indices above 47 take
sample i - 48 of the block at edge c + 1. These are the neighbouring slots,
not the neighbouring valid blocks: a tap from a slot that holds no valid block
is zero. Only samples 0, 1, 46 and 47 reach outside their own block. I and Q
use the same taps and the same ``mu``, and are computed independently.

Arithmetic
----------

All values are integers, and ``>>>`` is an arithmetic shift (floor)::

    C0 = x0
    C1 = -85*x1 - 128*x0 + 256*xm1 - 43*xm2
    C2 = 128*x1 - 256*x0 + 128*xm1
    C3 = -43*x1 + 128*x0 - 128*xm1 + 43*xm2

    h1 = (C3*mu + 256*C2) >>> 14
    h2 = (h1*mu + 4*C1) >>> 8
    h3 = (h2*mu + 1024*C0) >>> 8

    y  = sat((h3 + 2) >>> 2),  saturated to -512 .. 511

C1 to C3 are the cubic Lagrange sub-filter outputs in units of 1/256, and h1
to h3 are the Horner states with two fraction bits. ``y`` is the result with
the input's LSB. The formats are explained in Plumbago-FJC plan, section
Arithmetic formats.

A worked example, which the tests check, with taps
``(x1, x0, xm1, xm2) = (-128, -128, 127, -128)`` and ``mu = 128``:

.. list-table::
   :header-rows: 1

   * - C0
     - C1
     - C2
     - C3
     - h1
     - h2
     - h3
     - y
   * - -128
     - 65280
     - 32640
     - -32640
     - 255
     - 1147
     - 61
     - 15

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Constant
     - Cycles
     - Meaning
   * - LATENCY
     - 13
     - The results of the block at edge c are sampled by the receiver at
       edge c + 13, with ``out_valid`` = 1. Every sample has this latency.
   * - DLY_LEAD
     - 7
     - A delay word sampled at edge t applies to the slots from t + 7 on,
       until a later word takes over.
   * - SYNC_LEAD
     - 10
     - A strobe sampled at edge t gives row 0 of the table to slot t + 10.

``out_valid`` at edge c + 13 is 1 exactly when a valid block was accepted at
edge c. While ``out_valid`` is 0, ``out_data`` holds the results of the last
valid block. Before the first valid block after power-up, ``out_data`` is
undefined. The macro has no backpressure and accepts a block in every cycle,
so the throughput is 48 samples per cycle.

Jitter sequence
---------------

The sequence is indexed by time. Every slot gets a row, valid or not:

- A strobe is ``dly_sync`` = 1 at an edge t. Slot t + SYNC_LEAD gets row 0,
  whatever row it would otherwise have had.
- Otherwise slot c gets row 0 when slot c - 1 had the last row of its pass
  (ROWS_M1), and the next row in every other case.

A pass begins at each slot that gets row 0, and lasts until the next such
slot. The configuration (JITTER_EN and ROWS_M1) is taken for a whole pass at
once. A pass that begins at slot c uses the configuration that the core held
at edge c - 9, where its pointer returned to row 0. Seen from APB, a
configuration for which STATUS.BUSY has been read as 0 applies to every pass
that begins 9 or more edges after the ``pclk`` edge that ends that read's
setup phase.
A pass that begins while a configuration is crossing uses the old or the new
one, never a mixture. ROWS_M1 of the pass in force decides where it wraps.

Row r holds the sequence elements 48r to 48r + 47, so element ``j`` of a
sequence that starts at a strobe meets sample ``j mod 48`` of the slot
``j div 48`` after the row-0 slot.

Registers
=========

APB3, 32-bit words at a 12-bit byte address. Bits 1:0 of the address are
ignored. Reserved bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 20 10 40

   * - Offset
     - Name
     - Access
     - Field
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x464A4301
     - Identification. Writes are ignored.
   * - 0x004
     - CTRL
     - RW
     - [0] JITTER_EN
     - 0
     - Add the table entries to the delays
   * - 0x008
     - SEQ_LEN
     - RW
     - [6:0] ROWS_M1
     - 0
     - Sequence length in rows, minus one (1 to 128 rows)
   * - 0x00C
     - STATUS
     - RO
     - [0] BUSY
     - 1
     - A configuration has not yet reached the core
   * -
     -
     - W1C
     - [1] STROBE_SEEN
     - 0
     - A strobe was sampled
   * -
     -
     - W1C
     - [2] SAT_SEEN
     - 0
     - A delay saturated
   * - 0x010
     - TBL_INDEX
     - RW
     - [5:0] ENTRY
     - 0
     - Entry within the row, 0 to 47
   * -
     -
     - RW
     - [12:6] ROW
     - 0
     - Table row, 0 to 127
   * - 0x014
     - TBL_DATA
     - WO
     - [9:0] VALUE
     - none
     - Writes the entry at TBL_INDEX, then advances the index. Reads 0.

CTRL and SEQ_LEN read back what software wrote. BUSY reads 1 after a reset
until the core has taken the configuration, so its reset value is 1.

- **TBL_INDEX.** A write with ENTRY above 47 is ignored and ends with
  PSLVERR. A read returns the index that the next TBL_DATA write will use.
- **TBL_DATA.** A write stores VALUE as entry ENTRY of row ROW and then
  advances the index: ENTRY + 1, or ENTRY 0 and ROW + 1 after entry 47, or
  row 0 entry 0 after row 127 entry 47. The table itself cannot be read. Its
  contents survive both resets and are undefined after power-up.
- **STROBE_SEEN** is set by every strobe sampled while the core is out of
  reset, except while the APB logic is in reset (section Resets). The core
  edge that sets it for a strobe sampled at edge t is edge t + 1.
- **SAT_SEEN** is set when, for some slot c and some sample n, the sum
  ``W + J[n]`` lies outside -256 to 255. Before the first delay word after
  the core reset ``W`` is 0, so table entries that saturate on their own set
  the flag. A slot need not hold a valid block to set it. The core edge that
  sets the flag for slot c lies between edges c - 6 and c.
- A write of 1 to STROBE_SEEN or SAT_SEEN clears it. A write of 0, or to BUSY,
  has no effect.

.. note::

   This note describes release 1.5. In release 1.0, SAT_SEEN was set only
   when ``W`` came from a delay word sampled since the core reset, so table
   entries that saturated on their own went unflagged until the first word
   arrived. Releases 1.0 to 1.4 also differ at the resets, as Plumbago-FJC
   release 1.5, section Changes, lists. Apart from these, the block's function
   is the same in every release.

APB transfers
-------------

- Every transfer takes its setup phase and one access phase (no wait states)
  while the APB logic is out of reset. A read returns the registers as they
  stood at the ``pclk`` edge that ends the setup phase. If the APB logic is in
  reset at that edge, the read returns the reset values.
- ``apb_pready`` is 0 from the moment the APB logic enters reset until it
  leaves it, which is the second ``pclk`` edge after ``presetn`` rises. A
  transfer waits in its access phase until then, and no transfer takes
  effect while ``apb_pready`` is 0.
- ``apb_pslverr`` is 1 in the access phase of a transfer to an unmapped
  address (0x018 and above), which reads 0 and writes nothing, and of a
  TBL_INDEX write with ENTRY above 47.

Crossing times
--------------

Configuration and status cross between ``pclk`` and ``clk``, so some results
show after a delay. The bounds below hold with both domains out of reset and
count ``pclk`` cycles from the edge that ends the access phase of the write,
or from the core edge that causes the change. The first ``pclk`` edge after
that edge is cycle 1. A clear of a flag is under way
from the end of its write's access phase until it has crossed back and forth.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Event
     - When
     - What a read of STATUS shows
   * - Write to CTRL or SEQ_LEN
     - Any time
     - BUSY = 1 from the next transfer until the core holds the value, at most
       16 cycles if no other configuration write follows. Every write sets
       BUSY, even one of the value that the core holds
   * - A core edge that sets STROBE_SEEN or SAT_SEEN
     - No clear of the bit is under way
     - The bit reads 1 in every read whose setup phase ends 4 or more cycles
       later, until it is cleared
   * - A core edge that sets STROBE_SEEN or SAT_SEEN
     - A clear of the bit is under way, and the core has not yet taken it
     - The clear removes the event, and the bit never reads 1 for it
   * - A core edge that sets STROBE_SEEN or SAT_SEEN
     - A clear of the bit is under way, and the core takes it in this cycle or
       has taken it
     - The flag stays set. The bit reads 0 until the clear has finished, and
       then 1 in every read whose setup phase ends 4 or more cycles after the
       edge, until it is cleared again
   * - Write of 1 to STROBE_SEEN or SAT_SEEN
     - No clear of the bit is under way
     - The core takes the clear within 1 cycle, which removes the events
       before it. The bit reads 0 from the next transfer until the clear has
       crossed back and forth, at most 8 cycles, and then shows the core's
       flag again
   * - Write of 1 to STROBE_SEEN or SAT_SEEN
     - A clear of the bit is under way
     - Ignored

Resets
======

Both resets are asserted asynchronously and released through a synchronizer
on their own clock. Each must be held low for at least 40 ns and four ``pclk``
periods with both clocks running, alone or together. The same length holds
from any state at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Ports
     - ``adc_valid``, ``dly_valid`` and ``dly_sync`` are ignored from the
       fall of ``rst_n`` to the second edge after its rise. They are taken
       again from the third edge. ``out_valid`` reads 0 from the third edge
       after the fall until the first block accepted after the reset comes
       out. ``out_data`` may change once, at the second edge after the fall,
       and then holds. If ``out_valid`` is 1 at the first or second edge after
       the fall, ``out_data`` carries the results of the block accepted 13
       edges earlier. Blocks in flight are lost.
     - ``apb_pready`` is 0 from the fall to the second ``pclk`` edge after the
       rise. The core and its ports keep running.
   * - Core state
     - JITTER_EN and ROWS_M1 in the core are 0, the row is 0, and ``W`` is
       0. STROBE_SEEN and SAT_SEEN are cleared.
     - The core keeps its configuration until the APB side resends the reset
       values, and takes them at the start of the next pass. STROBE_SEEN and
       SAT_SEEN are cleared.
   * - APB state
     - CTRL, SEQ_LEN and TBL_INDEX keep their values. BUSY reads 1 within 4
       ``pclk`` cycles and stays 1 until the core has taken the resent
       configuration.
     - CTRL, SEQ_LEN and TBL_INDEX return to 0, and BUSY reads 1 until the
       core has taken them.
   * - Afterwards
     - The core runs with the jitter off until it takes the resent
       configuration. Every slot then gets row 0 until the resent
       configuration is taken, at a slot that the system cannot know, so the
       system strobes again once a read of STATUS set up after ``rst_n`` rose
       shows BUSY 0.
     - Software writes its configuration again, and once BUSY reads 0 the
       system strobes again.

Once both domains are out of reset, BUSY reads 0 within 16 ``pclk`` cycles if
no configuration write follows.

With both resets, each does what the table gives, and the configuration ends
at its reset values. The table contents are kept in every case. A transfer of
the configuration that either reset interrupts is dropped. The configuration
is sent again once both domains are out of reset, and the core never takes a
value that is partly old and partly new. A clear that ``presetn`` interrupts
is dropped. A clear that is under way when ``rst_n`` falls, or is written
while the core is in reset, ends once the core is out of reset, and the reset
has cleared the flag. STROBE_SEEN and SAT_SEEN stay 0 while the APB logic is
in reset and up to the second core edge after it leaves reset, so events that
the core sees then are lost.

Under ``test_mode`` = 1 the synchronizers are bypassed, and ``rst_n`` and
``presetn`` reset their domains directly. The core is then in reset at exactly
the edges where ``rst_n`` is low, ``out_valid`` reads 0 from the third edge
after the fall, and blocks are taken from the first edge after the rise. The
clock gates are held open, so ``out_data`` need not hold while ``out_valid``
is 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A TBL_DATA write to the row being read
     - Each entry of that read has its old or its new value, and the order is
       free. The other entries of the row are not affected. Slot c reads its
       row at core edge c - 8, and a TBL_DATA write takes effect at the first
       ``pclk`` edge after the one that ends its access phase.
   * - TBL_DATA writes past the end of a row or of the table
     - The index wraps as TBL_DATA describes, and the writes continue at the
       new index.
   * - A configuration write while a transfer is under way
     - The new value waits and is sent when the transfer ends. The core ends
       with the last value written, and values in between may never reach it.
   * - A configuration write while the core is in reset
     - It is kept on the APB side and sent once the core is out of reset.
   * - A strobe at the edge where the pass would wrap
     - One restart: the row-0 slot is the same, and the configuration is taken
       once.
   * - A strobe on the last row
     - The same as the wrap, and STROBE_SEEN is set.
   * - Strobes 1 to 14 cycles apart
     - Each restarts the sequence, and STROBE_SEEN is set.
   * - A strobe against a configuration change
     - The pass that the strobe starts uses the old or the new configuration,
       the whole of it, as Jitter sequence gives.
   * - A clear of STROBE_SEEN or SAT_SEEN against a new event
     - As Crossing times gives: an event in or after the core cycle of the
       clear leaves the flag set.
   * - A reset during a configuration transfer or a clear
     - As Resets gives. A configuration transfer is dropped and sent again.

Long-table derivative
=====================

``fjc_top_long`` is a derivative of the block for receivers whose measured
jitter pattern is longer. Its table holds 256 rows, so a sequence can be up
to 12,288 samples. Everything that this note gives for the block holds for the
derivative as well, with the differences below. The ports, their names and
widths, the function, the timing at the ports (LATENCY 13, DLY_LEAD 7,
SYNC_LEAD 10), the resets and the crossing times are those of the block.

Normal operation
----------------

Software loads a sequence of 1 to 256 rows through TBL_INDEX and TBL_DATA,
writes ROWS_M1 and JITTER_EN, waits for BUSY to read 0 and strobes. The
sequence then runs from row 0 to row ROWS_M1 and wraps, as Jitter sequence
gives. A measured sequence of period P is loaded unrolled to the least common
multiple of P and 48. Periods whose multiple exceeds 12,288 samples are not
supported.

Registers
---------

Only these fields differ from the block's register map. The address map is
the block's.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 20 10 40

   * - Offset
     - Name
     - Access
     - Field
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x464A4302
     - Identification of the long-table derivative. Writes are ignored.
   * - 0x008
     - SEQ_LEN
     - RW
     - [7:0] ROWS_M1
     - 0
     - Sequence length in rows, minus one (1 to 256 rows)
   * - 0x010
     - TBL_INDEX
     - RW
     - [13:6] ROW
     - 0
     - Table row, 0 to 255

TBL_DATA advances the index as in the block, and wraps to row 0 entry 0
after row 255 entry 47. A TBL_INDEX write with ENTRY above 47 is ignored and
ends with PSLVERR, as in the block. Bit 7 of SEQ_LEN and bit 13 of TBL_INDEX,
reserved in the block, are read and written here.

Table banks
-----------

The table is two banks of 128 rows. Rows 0 to 127 are bank 0, and rows 128
to 255 are bank 1. A slot reads only the bank of its row, so a pass of more
than 128 rows reads bank 0 and then bank 1. The bank changes nothing that is
seen at the ports: every slot takes its row with the block's latency and
leads.

Requests that meet
------------------

The block's table (section Requests that meet) holds, and these cases are
added or restated for two banks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A TBL_DATA write to the row being read
     - As in the block: each entry of that read has its old or its new value,
       and the order is free. The other entries of the row are not affected.
   * - A TBL_DATA write to another row of the bank being read
     - The read is not affected, and the write takes effect.
   * - A TBL_DATA write to the bank that is not being read
     - The read is not affected, and the write takes effect. A later pass that
       reads the row gets the new value.
   * - TBL_DATA writes past row 127 or row 255
     - The index goes on from row 127 to row 128 of bank 1, and wraps from row
       255 entry 47 to row 0 entry 0.
   * - A configuration change from at most 128 rows to more
     - As any configuration change: the pass in force wraps at its own
       ROWS_M1, and the first pass that takes the new value reads on into
       bank 1.
   * - A configuration change from more than 128 rows to at most 128
     - The pass in force runs to its own last row, in bank 1, and the next
       pass stays in bank 0.
   * - A strobe while a row of bank 0 or of bank 1 is read
     - The same as in the block: slot t + SYNC_LEAD gets row 0, of bank 0,
       whatever row it would have had, and STROBE_SEEN is set.
   * - A strobe on the last row of a 256-row pass
     - The same as the wrap: one restart, and STROBE_SEEN is set.

Tile ports
==========

``fjc_tile`` is the hardened tile, placed sixteen times inside ``fjc_top``.
Its ports are not seen from outside the macro. They are listed for the tile's
own sign-off. The timing budgets are in Plumbago-FJC plan, section Tile
budgets, and the pin plan in section Pin plan.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 13 48

   * - Port
     - Dir
     - Bits
     - Edge, layer
     - Meaning
   * - ``clk``
     - in
     - 1
     - west, M4
     - Core clock, pin at mid height
   * - ``rst_n``
     - in
     - 1
     - west, M4
     - Synchronized core reset from the top, used synchronously
   * - ``blk_valid``
     - in
     - 1
     - west, M4
     - Registered ``adc_valid`` from the top
   * - ``tile_index``
     - in
     - 4
     - west, M4
     - Position strap p, 0 to 15
   * - ``adc_data``
     - in
     - 48
     - south, M5
     - Samples 3p to 3p + 2
   * - ``ft_in``, ``ft_out``
     - in, out
     - 60 each
     - south, north, M5
     - Feedthrough, ``ft_out = ft_in``
   * - ``out_data``, ``out_valid``
     - out
     - 60, 1
     - north, M5
     - Results of samples 3p to 3p + 2
   * - ``dly_in``, ``dly_out``
     - in, out
     - 216, 189
     - west, east, M4
     - Delay bus, eight slots in and seven out
   * - ``xw_in``, ``xw_out``
     - in, out
     - 32 each
     - west, M4
     - Exchange with the west neighbour
   * - ``xe_in``, ``xe_out``
     - in, out
     - 32 each
     - east, M4
     - Exchange with the east neighbour
   * - ``xn_in``, ``xn_out``
     - in, out
     - 32 each
     - north, M5
     - Exchange with the tile above
   * - ``xs_in``, ``xs_out``
     - in, out
     - 32 each
     - south, M5
     - Exchange with the tile below
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west, M4
     - Test controls, unregistered from the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west, east, M4
     - Four scan chains of 747 flops, each ending in a lockup latch
