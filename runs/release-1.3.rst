release-1.3: clean-clone release sign-off of commit ccbcfb6
=============================================================

A clean clone of the release commit (ccbcfb6), with an empty build folder, ran ``make release
SIGNOFF_CORES=8`` in one piece on 15 cores, in 139 minutes: releases 1.0 to 1.2 rebuilt as
before, the 1.6 GHz grade's synthesis and layout of both levels, the sign-off command on all seven
levels, every own script on the four tops (``make own``), and ``make handoff`` with its read-back
and the check of releases 1.0 to 1.2 against release 1.2's hand-off checksums. The levels of
releases 1.0, 1.1 and 1.3 ran with the release bars. Release 1.2's two levels ran without them,
because ``signoff/pending`` lists their open items.

Verdicts
--------

- ``fjc_tile`` (releases 1.0 and 1.1): SIGNOFF PASS, 27 checks. Setup +16.4 ps at SS, hold
  +8.4 ps at FF.
- ``fjc_top`` (release 1.0): SIGNOFF PASS, 29 checks. Setup +16.1 ps, hold +6.5 ps.
- ``fjc_top_eco`` (release 1.1): SIGNOFF PASS, 30 checks.
- ``fjc_tile_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: goals (power).
- ``fjc_top_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: levels and goals (power).
  The frozen check is no longer asked for (review finding RV-1).
- ``fjc_tile_fast`` (release 1.3): SIGNOFF PASS, 27 checks. Setup +9.4 ps at SS, hold +4.1 ps at
  FF, 18.73 mW, drop 0.35%.
- ``fjc_top_fast`` (release 1.3): SIGNOFF PASS, 29 checks. Setup +15.5 ps, hold +2.9 ps,
  365.9 mW and drop 1.36% (estimates).

Every figure of the seven reports equals that of the working checkout (runs tile-r05, top-r06,
eco-r01, lp-r01 and fast-r01), but the seconds that the RTL simulation took.

Own scripts
-----------

All passed: the floorplan checks of every level, the pin orders, flat timing of the four tops at
SS and FF in both modes, the boundary tables of releases 1.0/1.1 and of the grade against the
committed ones, release 1.2's margins against release 1.1's, scan shift through every chain of
every final netlist, the four-state reset checks, and equivalence of every final netlist.

Hand-off
--------

``make handoff`` read back every constraint set of the seven levels, held the four tops' models
to their budgets tables, found the block's LEF and both levels' pin orders of the grade equal to
release 1.0's, and found every hand-off file of releases 1.0 to 1.2 equal to release 1.2's
checksums, the SPEF aside. The files of ``fjc_tile_fast`` and ``fjc_top_fast`` equal the working
checkout's (release note 1.3, section Checksums).

CI
--

A clean clone of the same commit passed ``.ci/run`` with an empty ``HOME`` in 22.6 minutes, while
this release run took most of the machine beside it.
