release-1.2: clean-clone release sign-off of commit b482751
===========================================================

A clean clone of the release commit (b482751), with an empty build folder,
ran ``make release SIGNOFF_CORES=8`` in one piece on 15 cores, in 92 minutes:
releases 1.0 and 1.1 rebuilt as before and release 1.0 held to its hand-off
checksums, release 1.2's recovery stage and its views, the top of release 1.2
with the new tile, the sign-off command on all five levels, every own script
on the three tops (``make own``), and ``make handoff`` with its read-back.
Release 1.2's two levels ran without the release bars, because
``signoff/pending`` lists their open items; releases 1.0 and 1.1 ran with
them.

Verdicts
--------

- ``fjc_tile`` (releases 1.0 and 1.1): SIGNOFF PASS, 27 checks. Setup +16.4 ps
  at SS, hold +8.4 ps at FF, 16.81 mW.
- ``fjc_top`` (release 1.0): SIGNOFF PASS, 29 checks. Setup +16.1 ps, hold
  +6.5 ps.
- ``fjc_top_eco`` (release 1.1): SIGNOFF PASS, 30 checks. Setup +16.1 ps, hold
  +6.5 ps, 331.6 mW (estimate); frozen 0, 0, 0, 0 and 8 nets rerouted.
- ``fjc_tile_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: goals
  (power 16.228 mW against 15.13). Setup +17.4 ps at SS, hold +8.4 ps at FF
  (8.388 against release 1.0's 8.385). Frozen: ports, pins, pin order,
  outline, clock tree, logic and placement kept, 82 hold buffers excepted;
  4,479 cells resized, 82 removed, 0 added, 0 moved.
- ``fjc_top_lp`` (release 1.2): SIGNOFF OPEN, 27 checks passed, open: goals
  (power 322.26 mW against 304.71, an estimate), levels (the tile's run is
  OPEN) and frozen (the check refuses a start equal to the layout). Setup
  +16.1 ps, hold +6.5 ps.

Every figure of the five reports equals that of the working checkout (runs
tile-r05, top-r06, eco-r01 and lp-r01).

Own scripts
-----------

All passed: the floorplan checks of every level, the pin orders, flat timing
of the three tops at SS and FF in both modes, the boundary table of releases
1.0 and 1.1 against the committed one, scan shift through every chain of
every final netlist, the four-state reset check, equivalence of every final
netlist, and for release 1.2:

.. code-block:: text

   own check lp_top_frozen: pass
   own check lp_top_netlist: pass
   ok worst setup_slack: 8.8 ps (func_ss) against 8.8 ps (func_ss)
   ok worst hold_slack: 6.5 ps (func_ff) against 6.5 ps (func_ff)
   ok tightest class setup: 50.9 ps (Scan chain links between tiles, north row) against 50.6 ps (Scan chain links between tiles, north row)
   ok tightest class hold: 12.5 ps (Into the table macro's write port (pclk) (func)) against 12.5 ps (Into the table macro's write port (pclk) (func))
   PASS margins: no margin fell
   own check lp_margins: pass

Hand-off
--------

``make handoff`` read back every constraint set of the five levels, held
the three tops' models to their budgets tables, and found both levels' LEF
and pin order of release 1.2 equal to release 1.1's. The files of
``fjc_tile_lp`` and ``fjc_top_lp`` equal the working checkout's, the SPEF
aside, whose header carries the date.

CI
--

A clean clone of the same commit passed ``.ci/run`` with only ``PATH`` and
the kit's variables set and an empty ``HOME``, in 18 minutes.
