========================
Plumbago-FJC release 1.4
========================

Release 1.4 is commit 2a8273c. It is the long-table derivative of the block, ``fjc_top_long``: a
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

A clean clone of 2a8273c ran ``make release`` in one piece, in 144 minutes on
15 cores: SIGNOFF PASS with the release bars for the tile, the top, the ECO
top, the grade's tile and top and the derivative, SIGNOFF OPEN for release
1.2's tile and top on their listed rows only, every own script on the five
tops, and ``make handoff`` with its read-back and the checksum checks of
releases 1.0 to 1.3. Every sign-off figure equalled the committed record (run
record release-1.4). A clean clone of c64560f, with the same sources and
scripts, passed ``.ci/run`` in 23.4 minutes. The commits after 2a8273c add
only records.

Hand-off
========

``make handoff`` writes the derivative to ``build/handoff/fjc_top_long``,
under the design's name, with ``CHANGES.txt`` against release 1.1. Its
abstract and pin order are its own; the pin order keeps release 1.0's
sequence, which the hand-off checks. The earlier releases' hand-off files are
held to the checksums of release 1.2's and release 1.3's clean-clone runs.

Checksums
=========

From the working checkout's hand-off (``make handoff``, generated, copied
here), the SPEF left out, since its header carries the date. The hand-off of
the same run held releases 1.0 to 1.3 to their clean-clone checksums.
``fjc_top_long``::

    effbebed07bce7cd8e4e846994577d51b4ab948fe8cf558281297c10b38f0065  fjc_top.gds
    bd2fc87c3ee855833ead9ed2a10175fe1238c43c53f8e0b358d33931edbc1083  fjc_top.lef
    d0b84824b851c72bf2b4e8a2a7d9506a1d7a7ea8eb212e89a950144b704b293b  fjc_top.v
    d84dfbebf5e4538695972d843f39fca295d75c8ca0a971b784a6e809e85d5e0f  fjc_top_ff.lib
    e344cf078455b2e5b5c703d49d69f7d026303ea90132ff59decb509a609f304f  fjc_top_func_ff.sdc
    8796ce7d301108749691908d1d0bd80c7cc16c53c4b2aadc3aab4a611ba76110  fjc_top_func_ss.sdc
    e44c9b6007838a697dbfa2f0cdc19049a71c07dd095aebf12820874656f4a01c  fjc_top_pins.csv
    75c276d78fcbd75186bbb7c7300cd82ba539f53ec4b81798459787cf3b27b35f  fjc_top_shift_ff.sdc
    9075c82904f0946d2ea52dcf819c1777c2901ae0e6591fa1deab25ce138a5d01  fjc_top_shift_ss.sdc
    77a660060f6ca0289667587f74a923f909e817bee3e56eb31cf1c0ab0166e52d  fjc_top_ss.lib
    2c77f78a813cf02e0b8b241cce6e3831ffb24e23deb72c52d6cb4eae5bf358ac  fjc_top_tt.lib

Known limitations
=================

- Power and drop rest on the table macro's typical-only view and on 2 mW a
  macro by assumption.
- Hold at FF keeps 4.4 ps, the least margin of the derivative, from the
  ``scan_in[12]`` port into the first flop of the top's APB chain.
- The sign-off deck checks a sample of the windows in each run.
