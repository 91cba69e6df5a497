release-1.5: clean-clone release sign-off of commit e9c4f5e
=============================================================

A clean clone of the release commit (e9c4f5e), with an empty build folder, ran ``make release
SIGNOFF_CORES=8`` on 15 cores in 115 minutes: release 1.0 rebuilt as before, the three tops of
release 1.5 and release 1.2's levels from their sources, the sign-off command on all eight
levels, and every own script on the five tops (``make own``). The levels of releases 1.0, 1.3
and 1.5 ran with the release bars; release 1.2's two levels ran without them, because
``signoff/pending`` lists their open items. ``make release`` then stopped with exit 2 on the one
listed miss of the own scripts (below), before its hand-off step, so ``make handoff`` was run next
in the same clone and passed in 13 minutes.

Verdicts
--------

- ``fjc_tile`` (releases 1.0 to 1.5): SIGNOFF PASS, 27 checks.
- ``fjc_top`` (release 1.0): SIGNOFF PASS, 29 checks.
- ``fjc_top_eco`` (release 1.5's block top): SIGNOFF PASS, 29 checks.
- ``fjc_tile_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: goals (power).
- ``fjc_top_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: levels and goals (power).
- ``fjc_tile_fast`` (release 1.3) and ``fjc_top_fast`` (release 1.5): SIGNOFF PASS, 27 and 29
  checks.
- ``fjc_top_long`` (release 1.5): SIGNOFF PASS, 29 checks.

The lock check had nothing to compare in the clone, which has no locked copy beside it; it passed
in the working checkout's runs. Every one
of the 136 figures of the eight reports equals the committed record (``runs/signoff.csv``: runs
tile-r05, top-r06, eco-r02, lp-r01 and the block top's layout, fast-r01, fast-r02 and long-r03),
and each run's own record check passed.

Own scripts
-----------

38 of the 39 keyed own checks passed. ``lp_margins`` failed as listed (release 1.2's top 3.1 ps of
flat hold against the block top's 3.3 ps, record resets-r01):

.. code-block:: text

   FAIL worst hold_slack: 3.1 ps (shift_ff) against 3.3 ps (shift_ff)
   FAIL margins: 1 margins fell
   own check lp_margins: FAIL (exit 1)

Flat timing of the five tops at SS and FF in both modes, the boundary tables against the
committed ones, scan shift through every chain of every final netlist with one clock a capture
pulse, the four-state reset checks, equivalence of every final netlist and the pin orders passed.

Hand-off
--------

``make handoff`` passed: every level's views, constraints and pin order in ``build/handoff``, the
read-back of every constraint set with the capture statement in the tops' shift sets, the
budgets tables of the four later tops against the committed ones, and the checks of the files
that release 1.5 keeps against release 1.2's and release 1.3's hand-off checksums. Every file of
every level equals the working checkout's hand-off (the SPEF aside), so the checksums in the
release note stand.

CI
--

A clean clone of e9c4f5e passed ``.ci/run`` in 21.0 minutes with an empty HOME.
