========================
Plumbago-FJC release 1.5
========================

Release 1.5 is commit RELEASE_COMMIT. It mends four faults at the resets of the APB registers and
the core ends of the crossings, in every top that carries them after release 1.0: the block top
(level ``fjc_top_eco``, which keeps release 1.1's name), the 1.6 GHz grade's top
(``fjc_top_fast``) and the long-table derivative (``fjc_top_long``). It also states the scan
capture protocol that the shift-mode constraints rest on. The tiles are unchanged, and release
1.0's top keeps its locked RTL. Each changed top was laid out again from synthesis by the top's
own stage scripts with its release's settings (Plumbago-FJC plan, section Release 1.5 reset
mends), and passed the whole sign-off (record ``runs/resets-r01.rst``).

Changes
=======

What a block, grade or derivative top of release 1.5 does differently from the same top of
releases 1.1 to 1.4 (Plumbago-FJC interface, sections APB transfers, Resets and Requests that
meet). Release 1.0's top behaves as the earlier releases in every row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Releases 1.0 to 1.4
     - Release 1.5
   * - A clear of STROBE_SEEN or SAT_SEEN written while the core is in reset, or in the first
       two to three ``pclk`` cycles after it left reset
     - Dropped. The write completes, and the flag shows the core's value at once.
     - Taken once the core is out of reset. It removes every event before it.
   * - An event that the core sees while the APB logic is in reset
     - Sets the flag for one core cycle, so a read after the reset can show the flag as 1 and a
       later read as 0, with no clear between them.
     - Lost. The flags stay 0 while the APB logic is in reset and up to the second core edge
       after it leaves reset.
   * - A read whose setup phase ends at the first ``pclk`` edge after ``presetn`` falls
     - Returns the registers' values from before the reset.
     - Returns the reset values.
   * - A TBL_DATA write that meets the fall of ``presetn``
     - The macros' write enables fall with ``presetn``, asynchronously to ``pclk``, and the
       entry can be corrupted.
     - The write port is registered. The entry keeps its old value or takes the new one.
   * - When a TBL_DATA write reaches the macros
     - At the ``pclk`` edge that completes the transfer.
     - One ``pclk`` edge later.

Scan capture pulses ``clk`` and ``pclk`` one at a time, never together (Plumbago-FJC
integration, section Clocks). This was always what the shift-mode constraints assumed. Every
top's hand-off shift constraints, release 1.0's included, now state it above the hold false
paths between the two clocks, so those files differ from the earlier releases' by two comment
lines. Each reset must now be held low for four ``pclk`` periods as well as 40 ns, in every
release.

Layouts
=======

The block top and the grade's top keep release 1.0's outline, pins, pin order and abstract (the
LEF is byte for byte release 1.0's), and the derivative keeps release 1.4's. The layouts differ
inside. Release 1.2's top (``fjc_top_lp``) takes the block top's layout, as it took release 1.1's.
Release 1.1's ECO in metal is no longer built (its script runs at commit b298917).

.. figure:: fjc_top_eco_layout.png
   :width: 600px

   The routed block top of release 1.5 (run eco-r02, ``make readme-picture-eco``).

Sign-off
========

Runs eco-r02, fast-r02 and long-r03, sources and stage scripts of commit a820c42, whole sign-off
with ``--record``:

==================================  ==============  ==============  ==============
Figure                              Block top       Grade's top     Derivative
==================================  ==============  ==============  ==============
Verdict                             SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS                     +34.9 ps        +14.5 ps        +31.2 ps
Hold WNS at FF                      +5.1 ps         +3.1 ps         +6.9 ps
Power at the workload, TT (E)       332.14 mW       365.84 mW       382.94 mW
Static drop (E)                     1.23%           1.30%           1.29%
Utilization, SLVT (own scripts)     64.87%, 13.68%  64.21%, 9.11%   32.67%, 7.67%
Flat hold at FF                     +3.3 ps         +7.1 ps         +1.6 ps
==================================  ==============  ==============  ==============

Release 1.0's tile and the grade's tile passed the whole sign-off again with the release bars,
unchanged. Release 1.2's tile and top stay OPEN on their listed rows only. The project's own
scripts pass on every top: flat timing in both modes at SS and FF, the boundary tables
(``runs/boundary_table_eco.rst`` for the block top), scan shift with capture of one clock at a
time, the four-state reset check, equivalence of every final netlist, the floorplan checks and
the pin orders. The tops' views against the port budgets are in ``doc/budgets_table_1.5.rst``
(block top), ``doc/budgets_table_1.3.rst`` (grade) and ``doc/budgets_table_1.4.rst``
(derivative), written again from these layouts.

Hand-off
========

``make handoff`` delivers every level as before. The block top is
``build/handoff/fjc_top_eco``, under the top's names, and its CHANGES.txt compares with release
1.0. The checksum lists of releases 1.2 and 1.3 still hold every file that release 1.5 does not
lay out again: the tiles, release 1.0's top (its shift-mode constraints aside) and release 1.2's
tile. A changed byte in one of them still stops the hand-off (seen with a changed tile netlist).
Checksums of the working checkout's ``make handoff`` of the re-laid tops (SPEF aside, whose
header carries the date):

.. code-block:: text

HANDOFF_SUMS

Open
====

- Hold is thin in all three tops: +5.1, +3.1 and +6.9 ps by sign-off in the block, grade and derivative, and +3.3, +7.1 and +1.6 ps in flat timing, where the worst paths come from top inputs.
- Every figure through the table macros is an estimate (typical-only view).
- Release 1.2's power goal and its top's levels check stay open.
- Release 1.2's top on the block top's layout fails its own margin check: flat hold at FF in
  shift mode 3.1 ps against the block top's 3.3 ps, on the same ``adc_data`` path into tile 3's
  exchange register, which the recovered tile passes 0.2 ps faster. The check stays, as a
  listed miss, and ``make signoff`` ends with it.
