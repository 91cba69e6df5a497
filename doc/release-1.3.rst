========================
Plumbago-FJC release 1.3
========================

Release 1.3 is the 1.6 GHz grade of the block: the core clock at 625 ps, 48
samples a cycle, 76.8 GS/s. Function, outline, pins and pin order are those
of release 1.1, so the grade drops into the same floorplan. Both levels were
laid out again from synthesis at 625 ps by the levels' own stage scripts,
with the grade's constraints and settings (Plumbago-FJC plan, section 1.6 GHz
grade). The levels are ``fjc_tile_fast`` and ``fjc_top_fast``.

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
  steps to faster structures for 0.8% more cell area.
- The repairing stages read the fast RVT library with its unconditional
  XOR2 and XNOR2 arcs folded into the conditional ones, since a session of
  both corners drops them, and the layout timing reads one corner a session.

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
in both modes (worst setup +9.4 ps, worst hold +3.3 ps), every class across
the tile boundaries (``runs/boundary_table_fast.rst``), insertion delay of
357.3 to 433.3 ps at SS, scan shift through every chain, the four-state
reset check, equivalence of both final netlists with the RTL, the floorplan
checks, the pin orders of release 1.0 and alignment. The grade top's views
against the port budgets are in ``doc/budgets_table_1.3.rst``.

Hand-off
========

``make handoff`` writes the grade to ``build/handoff/fjc_tile_fast`` and
``build/handoff/fjc_top_fast``, under the designs' own names, with
``CHANGES.txt`` against release 1.0. The block's abstract (LEF) and pin order
and the tile's pin order equal release 1.0's, and the hand-off fails
otherwise; the tile's abstract is equal as well. The earlier releases'
hand-off files are held to release 1.2's checksums and did not move.

Known limitations
=================

- The hold margins are thinner than release 1.1's: +2.9 ps at the top, on the
  delay word capture, and +4.1 ps in the tile, on a ``scan_in`` port path.
- Power, drop and timing through the table macros are estimates from their
  typical-only view. The top's drop reads 1.36% against the limit of 1.5%.
- The limitations of release 1.1 stand (Plumbago-FJC release 1.1, section
  Known limitations).
