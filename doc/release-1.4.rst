========================
Plumbago-FJC release 1.4
========================

Release 1.4 is the long-table derivative of the block, ``fjc_top_long``: a
jitter table of sixteen macros in two banks, for sequences of up to 256 rows
(12,288 samples), at the block's 1.475 GHz. Function, ports, budgets,
latency and leads are release 1.1's, and the tiles are release 1.0's
``fjc_tile``, used as they are. Only the top was built again, from synthesis
of its patched RTL, by the top's own stage scripts with the derivative's
settings (Plumbago-FJC plan, section Long-table derivative). The plan was
reviewed (review table, section Long-table derivative, LT-1 to LT-12), and
its second run, long-r02, passed the whole sign-off.

.. figure:: fjc_top_long_layout.png
   :width: 600px

   The routed top of the derivative (run long-r02, ``make readme-picture-long``).

What the derivative changes
===========================

- **Registers.** ID reads 0x464A4302, SEQ_LEN.ROWS_M1 is [7:0] and
  TBL_INDEX.ROW is [13:6], and the table index wraps after row 255 entry 47
  (Plumbago-FJC interface, section Long-table derivative).
- **RTL.** Three files of release 1.1 change, as patches applied to a copy:
  the package (256 rows), the macro wrapper (7-bit macro address) and the
  table (two banks, bank = row bit 7, a read enable only in the bank being
  read, a 2:1 select in the read register's stage).
- **Verification.** The reference model and seven new testbench runs,
  written from the interface, cover sequences of 128 to 256 rows, the index
  wrap, strobes in both banks, configuration changes across 128 rows, table
  writes against the read and the resets in a 256-row pass.
- **Outline.** 589.140 by 131.760 um (77,625.1 um2), 41.472 um wider than the
  block, since the sixteen macros set the width of the top region: rows of
  six, four and six in facing bank pairs, placed so that no M7 strap crosses
  a macro's bar ends or row ends. The top's utilization reads 32.50% against
  its own 31%; the block's 62% cannot be met without adding logic.
- **Pins.** Release 1.0's order on every edge; the west and east pins at the
  block's offsets, the south and north pins 41.472 um further east, except
  ``adc_valid`` (Plumbago-FJC integration, section Long-table derivative).
- **Layout settings.** The top's register tree takes its clock through a
  BUFx12f, and hold repair gives every tile's pins the extra margin of tile
  0's. The clock tree stage now stops when the top's registers trail the
  tiles' flops by more than 20 ps, and the grid stage on a strap across a row
  end in the derivative's top region. Releases 1.0 to 1.3 rebuild byte for
  byte with the changed stage scripts.

Sign-off
========

Run long-r02, stage scripts of commit 4e8960f, ``--record`` at commit
59f93a0:

==================================  ======================
Figure                              ``fjc_top_long``
==================================  ======================
Verdict                             SIGNOFF PASS
Setup WNS at SS (677.9 ps)          +33.9 ps
Hold WNS at FF                      +4.4 ps
Power at the workload, TT           382.98 mW, estimate
Static drop                         1.29%, estimate
Utilization, SLVT (own scripts)     32.50%, 8.82%
Die area                            77,625.1 um2
==================================  ======================

The project's own scripts pass on the derivative's top: flat timing at SS and
FF in both modes (worst setup +16.4 ps inside a tile, worst hold +4.4 ps),
every class across the tile boundaries (``runs/boundary_table_long.rst``, the
tightest a hold of 12.8 ps into the table's write port), insertion delay of
364.7 to 443.2 ps at SS, scan shift through every chain, the four-state reset
check, equivalence of the final netlist with the derivative's RTL, the
floorplan checks with the bank pairs, alignment, and the pin order against
release 1.0's. The top's views against the port budgets are in
``doc/budgets_table_1.4.rst``. The testbench measures 48 samples a cycle and
a latency of 13 cycles.

Hand-off
========

``make handoff`` writes the derivative to ``build/handoff/fjc_top_long``,
under the design's name, with ``CHANGES.txt`` against release 1.1. Its
abstract and pin order are its own; the pin order keeps release 1.0's
sequence, which the hand-off checks. The earlier releases' hand-off files are
held to the checksums of release 1.2's and release 1.3's clean-clone runs.

Known limitations
=================

- Power and drop rest on the table macro's typical-only view and on 2 mW a
  macro by assumption.
- Hold at FF keeps 4.4 ps, the least margin of the derivative, from the
  ``scan_in[12]`` port into the first flop of the top's APB chain.
- The sign-off deck checks a sample of the windows in each run.
