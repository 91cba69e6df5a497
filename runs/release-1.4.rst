release-1.4: clean-clone release sign-off of commit 2a8273c
=============================================================

A clean clone of the release commit (2a8273c), with an empty build folder, ran ``make release
SIGNOFF_CORES=8`` in one piece on 15 cores, in 144 minutes: releases 1.0 to 1.3 rebuilt as
before, the long-table derivative's synthesis and layout, the sign-off command on all eight
levels, every own script on the five tops (``make own``), and ``make handoff`` with its read-back
and the checks of releases 1.0 to 1.2 against release 1.2's and of release 1.3 against release
1.3's hand-off checksums. The levels of releases 1.0, 1.1, 1.3 and 1.4 ran with the release bars.
Release 1.2's two levels ran without them, because ``signoff/pending`` lists their open items.

Verdicts
--------

- ``fjc_tile`` (releases 1.0, 1.1 and 1.4): SIGNOFF PASS, 27 checks.
- ``fjc_top`` (release 1.0): SIGNOFF PASS, 29 checks.
- ``fjc_top_eco`` (release 1.1): SIGNOFF PASS, 30 checks.
- ``fjc_tile_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: goals (power).
- ``fjc_top_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: levels and goals (power).
- ``fjc_tile_fast`` and ``fjc_top_fast`` (release 1.3): SIGNOFF PASS, 27 and 29 checks.
- ``fjc_top_long`` (release 1.4): SIGNOFF PASS, 29 checks. Setup +33.9 ps at SS, hold +4.4 ps at
  FF, 382.98 mW and a drop of 1.29% (estimates), die 77,625 um2 within its goal.

Every figure of the eight reports equals the committed record (``runs/signoff.csv``: runs
tile-r05, top-r06, eco-r01, lp-r01, fast-r01 and long-r02), compared line by line.

Own scripts
-----------

All 41 keyed own checks passed, among them the derivative's floorplan checks, bank pairs, pin
order and pin shift. Flat timing of the five tops at SS and FF in both modes, the five boundary
tables against the committed ones, release 1.2's margins, scan shift through every chain of every
final netlist, the four-state reset checks and equivalence of every final netlist passed.

Hand-off
--------

``make handoff`` passed: every level's views, constraints and pin order in ``build/handoff``, the
read-back of every constraint set, the budgets tables of the four later tops against the committed
ones, and the checksum checks of releases 1.0 to 1.3. The derivative's hand-off files equal those
of the working checkout, whose checksums the release note gives (the SPEF aside).

CI
--

A clean clone of c64560f, whose sources and scripts are those of 2a8273c (the commits between
change documents, records and the derivative's committed budgets table only), passed ``.ci/run``
in 23.4 minutes with an empty HOME.
