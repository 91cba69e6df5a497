========================
Plumbago-FJC release 1.3
========================

Release 1.3 is commit ccbcfb6. It is the 1.6 GHz grade of the block: the core clock at 625 ps, 48
samples a cycle, 76.8 GS/s. Function, outline, pins and pin order are those
of release 1.1, so the grade drops into the same floorplan. Both levels were
laid out again from synthesis at 625 ps by the levels' own stage scripts,
with the grade's constraints and settings (Plumbago-FJC plan, section 1.6 GHz
grade). The levels are ``fjc_tile_fast`` and ``fjc_top_fast``. The grade's
plan was reviewed before its first run (review table, section 1.6 GHz grade,
GR-1 to GR-11), and that run, fast-r01, passed the whole sign-off at both
levels.

.. figure:: fjc_top_fast_layout.png
   :width: 600px

   The routed top of the grade (run fast-r01, ``make readme-picture-fast``).

What the grade changes
======================

- The specification's limits of the grade: core clock 625 ps with 20 ps of
  setup and 8 ps of hold uncertainty, APB and scan shift at 100 MHz, and the
  core-clock port budgets kept in their share of the period: ADC bus 249 ps,
  delay word and strobe 342 ps, output bus 282 ps. Every bound of one core
  period follows the period.
- The tile's port budgets, derived again for 625 ps: exchange and delay bus
  249 ps in and 368 ps out, ``adc_data`` 394 ps in, ``out_data`` 427 ps out,
  broadcasts 369 ps in, ``scan_in`` 424 ps in and ``scan_out`` 193 ps out.
- Synthesis at 625 ps, which took the adders of the subfilter and the Horner
  steps to faster structures for 0.8% more cell area. It gave 12,712 cells in
  the tile and 7,724 in the top, and the block holds 210,069 cells in all
  levels (run fast-r01).
- The repairing stages read the fast RVT library with its unconditional
  XOR2 and XNOR2 arcs folded into the conditional ones, since a session of
  both corners drops them, and the layout timing reads one corner a session.
  ``make xor-arcs`` measures the effect. No figure of releases 1.0 to 1.2
  moved.

The RTL, the testbench and the reference model are release 1.1's. No
retiming was needed.

Sign-off
========

Run fast-r01, stage scripts of commit b2c21ee, ``--record``:

==================================  ===================  ===================
Figure                              ``fjc_tile_fast``    ``fjc_top_fast``
==================================  ===================  ===================
Verdict                             SIGNOFF PASS         SIGNOFF PASS
Setup WNS at SS (625 ps)            +9.4 ps              +15.5 ps
Hold WNS at FF                      +4.1 ps              +2.9 ps
Power at the workload, TT           18.73 mW             365.9 mW, estimate
Static drop                         0.35%                1.36%, estimate
Utilization, SLVT (own scripts)     68.31%, 8.63%        64.22%, 7.10%
==================================  ===================  ===================

The project's own scripts pass on the grade's top: flat timing at SS and FF
in both modes (worst setup +9.4 ps, worst hold +3.3 ps functional and +3.9
ps in shift), every class across the tile boundaries
(``runs/boundary_table_fast.rst``, the tightest a hold of 9.8 ps into the
table's write port), insertion delay of 357.3 to 433.3 ps at SS and 230.8 to
280.0 ps at FF, scan shift through every chain, the four-state
reset check, equivalence of both final netlists with the RTL, the floorplan
checks, the pin orders of release 1.0 and alignment. The grade top's views
against the port budgets are in ``doc/budgets_table_1.3.rst``. The
testbench measures 48 samples a cycle (76.8 GS/s) and a latency of 13
cycles.

A clean clone of ccbcfb6 ran ``make release`` in one piece, in 139 minutes on
15 cores: SIGNOFF PASS with the release bars for the tile, the top, the ECO
top and the grade's tile and top, SIGNOFF OPEN for release 1.2's tile and top
on their power goals and the top's levels check only, every own script on
the four tops, and ``make handoff`` with its read-back and the check of
releases 1.0 to 1.2 against release 1.2's checksums. Every sign-off figure
equalled the working checkout's (run record release-1.3). A clean clone of
the same commit passed ``.ci/run`` in 22.6 minutes. Commit 3810ec6, which
follows ccbcfb6, adds only these records.

Hand-off
========

``make handoff`` writes the grade to ``build/handoff/fjc_tile_fast`` and
``build/handoff/fjc_top_fast``, under the designs' own names, with
``CHANGES.txt`` against release 1.0. The block's abstract (LEF) and pin order
and the tile's pin order equal release 1.0's, and the hand-off fails
otherwise; the tile's abstract is equal as well. The earlier releases'
hand-off files are held to release 1.2's checksums and did not move.

Checksums
=========

From the working checkout's hand-off (``make handoff``, generated, copied
here), the SPEF left out, since its header carries the date. The clean-clone
run of ccbcfb6 gave the same files (run record release-1.3).
``fjc_tile_fast``::

    06363e40a399ab1083c2fc74115db845a841c83eb8ab8590355e71ca8894df43  fjc_tile.gds
    e62f028c6a31624904616bd50f311916da58f83299bb412041f300cfa0f8045d  fjc_tile.lef
    c3c1e48677c29518dd250d063db70a25380442fc04df96ec365568dbe425d9da  fjc_tile.v
    4c5fcba7951d83b292e8a0f60ea4f8fc14c0e123dfabfed71762b85289682fc6  fjc_tile_ff.lib
    945c572f6985d5b65639466f387d3758a018c796e1f99a9e70ad8c33140ab186  fjc_tile_func_ff.sdc
    01831a7f2335cc2926df3d3220adedf086e1d2eaa4bcce7e1445ab32062363b5  fjc_tile_func_ss.sdc
    6acbd6927d645b0da37dead0bd017081889e649bff385713fdd4a1461b53f5f9  fjc_tile_pins.csv
    1e19a921316dae12ae44085dbed83c0dce148ade738fa9f74a773f410def9827  fjc_tile_shift_ff.sdc
    d130efa333ec29a63c0ef2036fe2a3366dc209225a38fd9e495398fe0e75b89b  fjc_tile_shift_ss.sdc
    98c8300994a2a1d559027290f0964db5c0ea87e36f90486f10b6b21cd1623aed  fjc_tile_ss.lib
    2b2ce8e4c49622d3442a65fdb4fb34a8e4109d4d25425dfe26bf232a55536f9b  fjc_tile_tt.lib

``fjc_top_fast``::

    d2ce5175e70d08d35bde4dedc7920bd371e0db20d1b63cee954960f316652b7e  fjc_top.gds
    4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top.lef
    d762a9a8cb3f41185eca74175fd0f27b7aeb5a2c32486772708c81ebc6edb50d  fjc_top.v
    da34168864bf44428390df79babd34e51dd23465b1790d315752d4f369ea6f57  fjc_top_ff.lib
    e95b1cb886e599712412433cee901b81f1277b8d50ccf1ad6397e1371e63c3a4  fjc_top_func_ff.sdc
    725ce645b76a8f8b2d25dee3dbe46264f59d011fa44ae9fac6ab5ebd6feb3634  fjc_top_func_ss.sdc
    48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_pins.csv
    0359e7398f5a320c7373c3ba36edc7fdabcd9ec3e1b219303cfb101423419402  fjc_top_shift_ff.sdc
    73d7ddcf61621b9f546f1a8ff6cfb1964b92f3451503f549b0e8521ee46d7d48  fjc_top_shift_ss.sdc
    2c5e04aba403c1741fd8de432f50f9f639908df80ed1d151f4e2b46d1d5baff5  fjc_top_ss.lib
    0fe2142b5007554bf8544b089076c757943056f684f7084d4e3dc9f0cbd57357  fjc_top_tt.lib

Known limitations
=================

- The hold margins are thinner than release 1.1's: +2.9 ps at the top, on the
  delay word capture, and +4.1 ps in the tile, on a ``scan_in`` port path.
  At the capture, setup (+14.9 ps in the layout's timing) and hold leave a
  window of about 18 ps together, so a hold buffer there trades one for the
  other. Flat timing reads +3.3 ps. Neither was mended (review table, GR-3),
  and a hold ECO on the routed top would need a new sign-off.
- The layout's own final timing report of releases 1.0 to 1.2 loads both
  corners in one session, and its FF figures read a few ps off one corner
  alone (review table, CL-5). Sign-off, flat timing, the hand-off read-back
  and the grade's layout timing load one corner a session.
- Releases 1.0 to 1.2 still read the kit's fast RVT library in sessions of
  both corners, which drops the unconditional XOR2 and XNOR2 arcs. No figure
  or decision of theirs depended on them (Plumbago-FJC plan, section 1.6 GHz
  grade), and they are kept so that they rebuild byte for byte.
- Power, drop and timing through the table macros are estimates from their
  typical-only view. The top's drop reads 1.36% against the limit of 1.5%.
- The limitations of release 1.1 stand (Plumbago-FJC release 1.1, section
  Known limitations).
