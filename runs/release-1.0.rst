release-1.0: clean-clone release sign-off of commit 0b01354
===========================================================

A clean clone of the release commit (0b01354; the repository carries no tags), with an
empty build folder, ran ``make release SIGNOFF_CORES=8`` in one piece on 15
cores, in 36 minutes: both levels rebuilt from the RTL to GDS and their views,
the sign-off command with its release bars (``signoff run --release``) on the
tile and then the top, every own script (``make own``), and ``make handoff``.

Verdicts
--------

- ``fjc_tile``: SIGNOFF PASS (27 checks passed; not applicable: lock, frozen,
  macros, antenna, rebuilt, levels, faults). Setup +16.4 ps at SS, hold +8.4
  ps at FF, die 3,467.6 um2 against its goal of at most 3,500 um2, record
  within 2% of runs/signoff.csv.
- ``fjc_top``: SIGNOFF PASS (29 checks passed; not applicable: lock, frozen,
  antenna, rebuilt, faults). Setup +16.1 ps at SS, hold +6.5 ps at FF, die
  72,160.7 um2 against its goal of at most 72,400 um2, static drop 1.30%
  (estimate), levels passed on the tile's run of the same clone.

Every figure of both reports equals that of runs tile-r05 and top-r06 in the
working checkout, but for the time the RTL simulation took. The lock check
was not applicable in the clone, which has no locked set beside it; ``signoff
lock`` passed in the working checkout on the same commit.

Own scripts
-----------

All passed: the floorplan checks of both levels, flat timing at SS and FF in
both modes, the boundary table (written again and equal to
runs/boundary_table.rst), scan shift simulation (4 tile chains, 13 top
chains), the four-state reset check on the RTL and the final netlists,
equivalence of both final netlists, and the pin orders.

Hand-off
--------

``make handoff`` passed: the pin orders match the layouts, the eight
constraint sets (two levels, two modes, SS and FF) were written as plain SDC
and read back into fresh sessions with no object missing, no unconstrained
endpoint and worst slacks within 0.01 ps of the layout's own timing, the
read-back's self-test failed its three faulty copies as intended, and the
budget table was written again and equal to doc/budgets_table.rst. The
checksums are in Plumbago-FJC release 1.0, section Hand-off checksums. Every
file equals the one built in the working checkout but the two SPEF files,
whose header carries the date of extraction (``*DATE``); their contents are
otherwise equal.

Continuous integration
----------------------

``.ci/run`` passed from another clean clone of the release commit, with an
empty HOME and only PATH and the kit's variables set, in 12 minutes (``make
ci``: the reference model, 34 check-script tests, the bench with coverage and
mutants through the sign-off command, both levels to GDS, early sign-off, the
floorplan checks, the pin orders and equivalence).
