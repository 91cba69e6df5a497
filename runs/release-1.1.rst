release-1.1: clean-clone release sign-off of commit 35f7454
===========================================================

A clean clone of the release commit (35f7454), with an empty build folder,
ran ``make release SIGNOFF_CORES=8`` in one piece on 15 cores, in 58
minutes: both levels of release 1.0 rebuilt from the RTL to GDS and their
views, the rebuilt release 1.0 held to its hand-off checksums, the ECO stage
and the ECO top's views, the sign-off command with its release bars
(``signoff run --release``) on the tile, the top and the ECO top, every own
script on the top and the ECO top (``make own``), and ``make handoff``.

A first attempt, from a clean clone of commit ab3d6bf, passed the tile and the
top but failed the ECO top's sign-off at once: ``make signoff`` built the
layouts and views, but not the patched sources under ``build/eco`` or their
synthesis, which the ECO's configuration reads (``there is no file
build/eco/rtl/fjc_pkg.sv``). The working checkout had them from earlier
steps. Commit 35f7454 makes ``make signoff`` build both first; the attempt was
stopped and the release run started again from a new clone.

Verdicts
--------

- ``fjc_tile``: SIGNOFF PASS (27 checks passed; not applicable: lock, frozen,
  macros, antenna, rebuilt, levels, faults). Setup +16.4 ps at SS, hold +8.4
  ps at FF, die 3,467.6 um2.
- ``fjc_top`` (release 1.0): SIGNOFF PASS (29 checks passed; not applicable:
  lock, frozen, antenna, rebuilt, faults). Setup +16.1 ps at SS, hold +6.5 ps
  at FF, die 72,160.7 um2.
- ``fjc_top_eco`` (release 1.1): SIGNOFF PASS (30 checks passed; not
  applicable: lock, antenna, rebuilt, faults). Setup +16.1 ps at SS, hold
  +6.5 ps at FF, die 72,160.7 um2, static drop 1.30% (estimate). Frozen: 0
  changes in each of the seven kept items; goals: 0 cells added, removed,
  resized or moved, 8 nets rerouted (at most 13). Mutants 30 of 30 and 20 of
  20, coverage 100% of lines and branches, record within 2% of
  runs/signoff.csv, levels passed on the tile's run of the same clone.

Every figure of the three reports equals that of the working checkout (runs
tile-r05, top-r06 and eco-r01). The rebuilt release 1.0 matched its hand-off
checksums before the ECO stage ran. The lock check was not applicable in the
clone, which has no locked set beside it; ``signoff lock`` passed in the
working checkout on the same commit.

Own scripts
-----------

All passed, on the top and on the ECO top alike: the floorplan checks (13
keys), flat timing at SS and FF in both modes (eight runs), the boundary table
of each (both equal to runs/boundary_table.rst), scan shift simulation (4
tile chains, 13 chains in each top), the four-state reset check on the RTL
and the final netlists of both tops, equivalence of the three final netlists
(all three equivalent), and the pin orders (the ECO held to the top's).

Hand-off
--------

``make handoff`` passed: the pin orders match the layouts, the twelve
constraint sets (three levels, two modes, SS and FF) were written as plain
SDC and read back with no object missing, no unconstrained endpoint and a gap
of 0.00 ps to the layout's own timing, the read-back's self-test failed its
three faulty copies as intended, and the budget table of the top and of the
ECO top was equal to doc/budgets_table.rst. The ECO's abstract and pin order
equal release 1.0's, and ``CHANGES.txt`` lists the GDS, netlist, SPEF, the
three timing models and the two SS constraint files as changed. Every file
equals the one built in the working checkout but the SPEF files, whose header
carries the date.

Continuous integration
----------------------

``.ci/run`` passed from clean clones of commit 007428a (14 minutes) and of
the records commit cbcb197 (14 minutes, with an empty HOME and only PATH and
the kit's variables set). Each ran ``make ci``: both reference models, 34 check-script
tests, the benches with coverage through the sign-off command for the tile,
the top and the ECO top, mutants for the tile and the top, both levels to GDS
and the ECO stage, early sign-off, the floorplan checks of the top and the
ECO top, the pin orders and equivalence of the three final netlists.
