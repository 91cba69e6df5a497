========================
Plumbago-FJC release 1.5
========================

Release 1.5 is commit e9c4f5e (the commits after it add only records and documents). It mends four faults at the resets of the APB registers and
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

A clean clone of e9c4f5e ran ``make release`` and ``make handoff`` (record
``runs/release-1.5.rst``): every sign-off figure equalled the committed record, every level's
hand-off files equalled the working checkout's, and the release ended with the one listed miss
below. Release 1.0's tile and the grade's tile passed the whole sign-off again with the release bars,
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
Checksums of the re-laid tops' hand-off files, equal in the working checkout's and the clean
clone's ``make handoff`` (SPEF aside, whose header carries the date):

.. code-block:: text

    56d41db5d74957b00ebfbe34440ec7aa2498c3ec9754e4bc066aaefc03644ba3  fjc_top_eco/CHANGES.txt
    fb664f3539445b4094268868f513911d07af2a71273e270ca9278fdc1cd008a1  fjc_top_eco/fjc_top.gds
    4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top_eco/fjc_top.lef
    c8c5ea809e28ebcc1a6662a4c337d55b5d30be5964d6ad733929d8e3b9136fce  fjc_top_eco/fjc_top.v
    0b5cdbcbdf18484c0cb9116d0a38fd1d2266e5c81736d8870aee33092e2e2a9a  fjc_top_eco/fjc_top_ff.lib
    bb05bdcc60db81a77153f985ec0bbc71a378e1560f2a1e4b95f61155584e4ead  fjc_top_eco/fjc_top_func_ff.sdc
    d05f1e606a6a9f6d606d5f7ceaa15e2b5e3263af2951ac0cf047a070f83d52ee  fjc_top_eco/fjc_top_func_ss.sdc
    48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_eco/fjc_top_pins.csv
    de27662433f7cbd59ad45894a2cd45ec7fe6a605d1fe5e17b6e932777a7c882c  fjc_top_eco/fjc_top_shift_ff.sdc
    16e08cf62df64f307d57523fbc339db2d25da6f2811cdc7383ee38952c925063  fjc_top_eco/fjc_top_shift_ss.sdc
    5ef6d82e5088056bf076d95617c7a848cb91a3a2aa8aa5752ba6714a4e4cee14  fjc_top_eco/fjc_top_ss.lib
    71758bb4b7acd732f05436737587f48fc32934ee4620f2bc64f27184f8d9f3d3  fjc_top_eco/fjc_top_tt.lib
    56d41db5d74957b00ebfbe34440ec7aa2498c3ec9754e4bc066aaefc03644ba3  fjc_top_fast/CHANGES.txt
    251c5877d06e3ed3e4c4649e66ee30c6828517a25f84c1ff82b207704a72ce54  fjc_top_fast/fjc_top.gds
    4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top_fast/fjc_top.lef
    09ae509e627cb1070bb5362dcf6772f364dbfa7c36c8dd05237538d003a76423  fjc_top_fast/fjc_top.v
    bac6dbc80c7f7f1dcc0857902a56a10b207d6e5dc2feaeee19cea0f6e8fb9bcd  fjc_top_fast/fjc_top_ff.lib
    8d949fb3b3faef9c3a96757ae99fdfa475427a0eafeb70351337fc40304711d6  fjc_top_fast/fjc_top_func_ff.sdc
    c93402de7d184f3b90f061b05a03421d79b31452423a6759e185071ffe652601  fjc_top_fast/fjc_top_func_ss.sdc
    48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_fast/fjc_top_pins.csv
    86227e67dcfd0c89622e065b358ff14c32749b8a8d7eb9df4cbbe40f21799dcf  fjc_top_fast/fjc_top_shift_ff.sdc
    a70b2ee932ee46f344e7d3c07e67bbe3cf8ded3e958337cfd11c41f27b75d3c7  fjc_top_fast/fjc_top_shift_ss.sdc
    9045ba7d4a16c614c023bb0177280d7308613dbf8d909438d4a8a3c79fab7d82  fjc_top_fast/fjc_top_ss.lib
    4bf8b13a5fe20ea20bc6f3b7cd24bcf1989f6f4aa83c8a934a6be17da00a1741  fjc_top_fast/fjc_top_tt.lib
    b4d1611b3e01c74949689cdcb55e1800ae99cde7176f01f0a2ab4a291e7ff5f3  fjc_top_long/CHANGES.txt
    e16ec99ad5f6b77c2c590f95f450294c36376515c19befe84ef3592428e51191  fjc_top_long/fjc_top.gds
    bd2fc87c3ee855833ead9ed2a10175fe1238c43c53f8e0b358d33931edbc1083  fjc_top_long/fjc_top.lef
    48d38bae428a3f5d93eee00cf9b3a8d7ddb755270f44571f5536c875bdb508dd  fjc_top_long/fjc_top.v
    61dd93be81bc3accdc2f26e80dac0c2747e227c4dd20383d67320e85429676a9  fjc_top_long/fjc_top_ff.lib
    6641020be5e878687c1419c04fefd859f3e55202135f6378333b9d9fe27c0cda  fjc_top_long/fjc_top_func_ff.sdc
    a07d1533c21d20d4bd0b29c4e6f194637d0c72f8cb6a0fa0a27a51d7b46bf4d6  fjc_top_long/fjc_top_func_ss.sdc
    e44c9b6007838a697dbfa2f0cdc19049a71c07dd095aebf12820874656f4a01c  fjc_top_long/fjc_top_pins.csv
    cbd816b811563b3bdd5294f648bbfabfd662ea85bc800945a79f6a972e01246b  fjc_top_long/fjc_top_shift_ff.sdc
    b4cb68d853a2e23cbd5472ffd243bb210e4512131ebfb69920792178a4d79907  fjc_top_long/fjc_top_shift_ss.sdc
    b418fb5551ba30174be338995b480702e58400121ca338fde333d2c916a23378  fjc_top_long/fjc_top_ss.lib
    15db4e63dc2db141e30cc6e9d6c81e7c54f5d3a10e3bef33d73f5eea158b7466  fjc_top_long/fjc_top_tt.lib

Open
====

- Hold is thin in all three tops: +5.1, +3.1 and +6.9 ps by sign-off in the block, grade and derivative, and +3.3, +7.1 and +1.6 ps in flat timing, where the worst paths come from top inputs.
- Every figure through the table macros is an estimate (typical-only view).
- Release 1.2's power goal and its top's levels check stay open.
- Release 1.2's top on the block top's layout fails its own margin check: flat hold at FF in
  shift mode 3.1 ps against the block top's 3.3 ps, on the same ``adc_data`` path into tile 3's
  exchange register, which the recovered tile passes 0.2 ps faster. The check stays, as a
  listed miss, and ``make signoff`` ends with it.
