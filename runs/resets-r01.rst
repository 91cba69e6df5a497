resets-r01: the reset mends in the three tops (eco-r02, fast-r02, long-r03)
===========================================================================

One layout run of each top that carries the APB registers and the core ends of the crossings,
with the four reset mends of release 1.5 in their RTL (Plumbago-FJC plan, section Release 1.5
reset mends): the block top (run eco-r02, level ``fjc_top_eco``), the 1.6 GHz grade's top
(fast-r02) and the long-table derivative (long-r03). Each was laid out from synthesis by the top's
own stage scripts with its release's settings, on release 1.0's tile (the grade on its own tile).
Release 1.2's top takes the block top's layout. Stage scripts and sources of commit a820c42, the
sign-off of each top with ``--record``.

The faults
----------

Tests of the ports against the interface found three faults, and a reading of the RTL a fourth:

- A clear of STROBE_SEEN or SAT_SEEN whose access phase ended 0.5 to 2 ``pclk`` cycles after
  ``rst_n`` rose was dropped: the APB side forced its clear request to 0 while its synchronized
  copy of the core's reset state was still 0, two to three ``pclk`` edges after the core had
  left reset. The write completed and the flag showed again at once.
- After an APB reset a flag could read 1 and then 0 with no clear. While the APB logic was in
  reset the core loaded each flag with that cycle's events alone, so an event made a pulse one
  core cycle wide, which the ``pclk`` synchronizer could sample as the APB logic left reset.
- A read whose setup phase ended at the first ``pclk`` edge after ``presetn`` fell returned the
  registers' values from before the reset, since they reset at that same edge.
- Each table macro's write enable was ``reset_n & write & ...``, and ``reset_n`` falls as soon as
  ``presetn`` does, so a fall inside the macro's setup or hold window at the edge that completes
  a TBL_DATA write could store a corrupt entry. A zero-delay simulation cannot show it.

Bench
-----

Three new runs, written from the interface (``eco/reset_crossings_tb.patch``, chained onto short
runs): ``clear_after_core_reset``, ``flag_after_apb_reset`` (``pclk`` at 10.26 ns for the test)
and ``read_into_apb_reset``, each at 24 positions of its timing. The bench's author had seen the
mend's patch once and copied nothing from it. The bench's register model now resets CTRL,
SEQ_LEN and TBL_INDEX at the fall of ``presetn``.

==========================  =====================  =====================  =====================
Failing positions of 24     Block, before / after  Grade, before / after  Derivative
==========================  =====================  =====================  =====================
clear_after_core_reset      24 / 0                 24 / 0                 24 / 0
flag_after_apb_reset        2 / 0                  3 / 0                  2 / 0
read_into_apb_reset         24 / 0                 24 / 0                 24 / 0
==========================  =====================  =====================  =====================

Not tested: item 1 at a ``pclk`` other than 100 MHz, a second clear after the first, and
strobes after the release edge in the APB reset test. The second test catches the fault only
in the reads that start two edges after the release.

The write enable in the crossing report
---------------------------------------

The sign-off crossing check lists every path from an asynchronous input. In shift mode, where
``test_mode`` takes ``presetn`` past its synchronizer, the release 1.4 layouts (``--only
crossings`` on the derivative and on the ECO top before this run) list ``presetn`` reaching
each macro's ``wen_in``; after the mend no path reaches a ``wen_in``, and ``presetn`` ends at the
D pins of the new write-port registers instead:

.. code-block:: text

   before   shift  presetn  asynchronous  u_table.u_ram_0.u_macro.wen_in     pclk  other/rst_n
            ... 8 rows in the block, 16 in the derivative
   after    shift  presetn  asynchronous  u_apb.table_write_enable[0]       pclk  other/rst_n
            ... 31 write-port registers, and no row with wen_in

In the functional mode the check takes the synchronizer's output as a ``pclk`` register, so it
lists no path from ``presetn`` to the macros either before or after; the asynchronous fall of
that output is what the registered port removes.

Layout
------

========================  ==============  ==============  ==============
Stage, setup SS / hold FF  eco-r02         fast-r02        long-r03
========================  ==============  ==============  ==============
Synthesis, cells           7,511           7,578           7,575
Placement, ideal clocks    +15.7 / --      -68.9 / --      -20.7 / --
Clock tree                 +4.1 / +6.0     -38.6 / +1.7    -27.6 / +6.4
Global route               +24.3 / +6.1    +3.4 / +7.5     +27.5 / +7.4
Overflow at global route   2 tracks        5 tracks        4 tracks
Final, layout timing       +31.3 / +4.9    +14.3 / +3.0    +32.4 / +5.0
Routing violations         0               0               0
========================  ==============  ==============  ==============

Synthesis counts its own cells; sign-off counts 7,487, 7,554 and 7,543 in the same netlists.
The misses before the tree's repair were closed by it and by global route, as in the earlier
runs. At the tree stage the top's registers trailed the tiles' flops by 17 to 19 ps in the block and
by 15 to 18 ps in the derivative (release 1.0: 5 ps), inside the stage's 20 ps stop. The block
top's abstract is byte for byte release 1.0's, and so is the grade's.

Sign-off
--------

=================================  ===============  ===============  ===============
Figure                             eco-r02          fast-r02         long-r03
=================================  ===============  ===============  ===============
Verdict, with ``--record``         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup WNS at SS                    +34.9 ps         +14.5 ps         +31.2 ps
Hold WNS at FF                     +5.1 ps          +3.1 ps          +6.9 ps
Power at the workload, TT (E)      332.14 mW        365.84 mW        382.94 mW
Static drop (E)                    1.23%            1.30%            1.29%
Cell area                          1,888.7 um2      1,837.2 um2      1,942.9 um2
Mutants, all / control logic       100% / 95%       100% / 95%       100% / 95%
Earlier release, setup / hold      +16.1 / +6.5     +15.5 / +2.9     +33.9 / +4.4
=================================  ===============  ===============  ===============

E marks figures through the table macros, whose view is typical-only. The grade's tile
(fast-r01) and release 1.0's tile passed their whole sign-off again with the release bars, for
the tops' levels check.

Own scripts
-----------

=================================  ===============  ===============  ===============
Figure                             eco-r02          fast-r02         long-r03
=================================  ===============  ===============  ===============
Flat setup at SS, func / shift     +16.4 / +161.7   +6.1 / +74.4     +16.4 / +143.6
Flat hold at FF, func / shift      +3.6 / +3.3      +7.1 / +7.1      +1.6 / +1.9
Insertion at SS, every flop        351.8-428.5 ps   363.4-441.7 ps   362.0-451.9 ps
Utilization, SLVT share            64.87%, 13.68%   64.21%, 9.11%    32.67%, 7.67%
=================================  ===============  ===============  ===============

- The worst flat hold in the block and the derivative is a top input into the top's registers:
  ``adc_data`` into tile 3's exchange register in the block, ``dly_word[3]`` into
  ``delay_words[43]`` in the derivative, where the top's registers sit 46 ps after the mean
  arrival that the input budget counts from at FF. All are positive and thin.
- Boundary table of the block top: ``runs/boundary_table_eco.rst``. Its tightest hold classes are
  into the table macros' read port (13.4 ps) and write port (13.5 ps); the write port keeps
  9.2 ns of setup, since it is now a register-to-macro path of one ``pclk`` period.
- Scan shift through every chain, with capture of ``clk`` and then ``pclk``, passed on every
  level; in each top one to three ``pclk`` flops see a D that the ``clk`` pulse changed, which a
  capture of both clocks at once would have taken otherwise (block, grade, derivative):

  .. code-block:: text

     capture of chain 12: 109 of 109 bits known and right, 37 of them new, 2 with a D that the clk pulse changed
     capture of chain 12: 109 of 109 bits known and right, 32 of them new, 1 with a D that the clk pulse changed
     capture of chain 12: 113 of 113 bits known and right, 34 of them new, 3 with a D that the clk pulse changed

  The
  four-state reset check on the RTL and the final netlists, equivalence of every final netlist,
  the floorplan checks, alignment and the pin orders passed.
- Budgets tables: ``doc/budgets_table_1.5.rst`` (block top), and the tables of release 1.2's top,
  the grade and the derivative written again from these layouts (``make budgets-table-*``).
- Release 1.2's top (``fjc_top_lp``) on the block top's layout: flat hold +3.1 ps at FF in shift
  mode, against the block top's +3.3 ps on the same path (``adc_data[172]`` into tile 3's
  ``u_exchange.samples_a[28]``), so ``check-margins-lp`` fails: ``FAIL worst hold_slack: 3.1 ps
  (shift_ff) against 3.3 ps (shift_ff)``. The recovered tile passes that input 0.2 ps faster. It
  is a listed miss, and release 1.2 stays unsigned. Its sign-off with ``--record`` reads SIGNOFF
  OPEN on its listed rows only (goals: 322.8 mW against 305.25 mW; levels), setup +34.9 ps and
  hold +5.1 ps as the block top's; release 1.2's tile reads OPEN on its power goal as before.
