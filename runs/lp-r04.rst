lp-r04: hold buffers at release 1.2's top inputs
================================================

Release 1.5 laid the block top out again, and release 1.2's top took that
layout with the recovered tile in it. The own margin check then failed, and
``make signoff`` and the clean-clone ``make release`` of release 1.5 ended on
it (record release-1.5). The check was run again at the start of this run,
on the same build, and failed the same way:

.. code-block:: text

   run func_ff hold_slack: 3.4 ps against 3.6 ps
   run shift_ff hold_slack: 3.1 ps against 3.3 ps
   FAIL worst hold_slack: 3.1 ps (shift_ff) against 3.3 ps (shift_ff)
   FAIL margins: 1 margins fell

Cause
-----

The worst path of both tops is ``adc_data[175]`` into tile 3's
``u_exchange.samples_a[31]``, at FF in shift mode. The top's part of it is
the same cells and wires in both. In the recovered tile the input buffer
``input396`` drives 1.8 fF instead of 1.9 fF and is 0.1 ps faster, and the
capturing flop's clock arrives 0.1 ps later, so the path has 3.14 ps against
3.30 ps. Flat timing of both tops at FF listed 105 tile input paths under
8 ps, all ADC inputs into tiles 1 to 3. The recovered tile moves them by
-0.20 to +0.11 ps. The top's own worst input path, ``apb_pwdata[7]`` into
``u_apb.table_write_value[7]`` at 5.16 ps, is the same in both.

Fix
---

Release 1.2's top gets a stage of its own on the block top's routed
database (plan, section Hold at release 1.2's top inputs). Flat timing of the
block top's layout with the recovered tile, at FF in each mode
(``scripts/hold_pins.tcl``), lists every tile pin on a path with less than
5 ps of hold: 21 in func and 32 in shift, 32 in all. The ECO
(``flow/top/port_hold.tcl``) puts an RVT ``BUFx2`` in the edge strip below each
pin, takes the fill within 2 um out, legalizes the 32 buffers with every other
cell locked (largest move 0.4 um), fills again and routes the 64 split nets.
The stage took 3 s in the layout tool, after 4 minutes of flat timing.

.. code-block:: text

   hold buffers 32 (BUFx2_ASAP7_75t_R)
     port_hold7270 before u_tile_01/adc_data[16], flat hold 3.78 ps before, at 124.254 2.430 um
     ...
     port_hold7292 before u_tile_03/adc_data[31], flat hold 3.14 ps before, at 262.386 2.430 um
     ...
   nets routed again 64
   routing violations 0, antenna violations 0

Two runs of the stage on the same inputs gave the same DEF and netlist.

Result
------

Flat timing, in ps (own script, ``make check-margins-lp``):

============  ============  ===========  ===========
Run           Block top     1.2 before   1.2 after
============  ============  ===========  ===========
func_ss       +16.4/+17.9   +17.4/+17.9  +17.4/+17.9
func_ff       +142.1/+3.6   +142.1/+3.4  +142.1/+5.2
shift_ss      +161.7/+18.0  +161.6/+17.9 +161.6/+17.9
shift_ff      +377.8/+3.3   +377.8/+3.1  +377.8/+5.1
============  ============  ===========  ===========

Each cell gives setup/hold. ``adc_data[175]`` now has 14.59 ps of hold at FF
in func (3.40 before) and 147.6 ps of setup at SS (175.5 before). The worst
hold of release 1.2's top is on ``adc_data[177]`` into tile 3 (5.08 ps in
shift, a pin above the floor), and the tightest boundary classes are unchanged
(50.2 ps setup, 13.4 ps hold).

.. code-block:: text

   ok worst setup_slack: 17.4 ps (func_ss) against 16.4 ps (func_ss)
   ok worst hold_slack: 5.1 ps (shift_ff) against 3.3 ps (shift_ff)
   ok tightest class setup: 50.2 ps (Scan chain links between tiles, north row) against 49.9 ps (...)
   ok tightest class hold: 13.4 ps (Into the table macro's read port (clk) (func)) against 13.4 ps (...)
   PASS margins: no margin fell

The whole sign-off of ``fjc_top_lp`` with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 51 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 322.81 (at most 305.25) [open: follows the tile's power goal: ...]
   SIGNOFF OPEN fjc_top_lp (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The frozen check, now against the block top's DEF, counts 32 cells added, none
removed, resized or moved, and 64 nets rerouted. Setup +34.9 ps at SS and hold
+5.1 ps at FF, as before; power 322.81 mW (an estimate, 322.80 before), cell
area 1,891.04 um2 (1,888.71). The open rows are the listed ones. The top's
abstract equals the block top's, and its utilization (64.87%) does not move,
since the buffers stand outside the top region.

The own scripts on release 1.2's top passed on the new layout: floorplan
checks, scan shift, the four-state reset check, the pin order and equivalence
of the final netlist. ``lp_top_frozen`` and ``lp_top_netlist``, which held the
top to the block top's DEF and netlist, are gone, since sign-off's frozen
check now judges the difference. The budgets table of release 1.2
(``make budgets-table-lp``) moves in the ADC bus rows only.

The other levels' sign-offs were not run again for this record, since the
change touches none of their inputs.

Clean-clone release run
-----------------------

A clean clone of commit c19fd25, with an empty build folder, ran ``make
release SIGNOFF_CORES=8`` in 145 minutes (the first 27 of them beside a CI
run of the same commit) and exited 0, its hand-off step included:

- ``fjc_tile``, ``fjc_top``, ``fjc_top_eco``, ``fjc_tile_fast``,
  ``fjc_top_fast`` and ``fjc_top_long``: SIGNOFF PASS with the release bars.
- ``fjc_tile_lp``: SIGNOFF OPEN, open: goals. ``fjc_top_lp``: SIGNOFF OPEN,
  28 checks passed, open: levels and goals. Both are the listed rows.
- Each run's record check passed, and all 136 figures of the eight reports
  equal ``runs/signoff.csv`` to its six digits.
- All 37 keyed own checks passed, ``lp_margins`` among them ("ok worst
  hold_slack: 5.1 ps (shift_ff) against 3.3 ps (shift_ff)"), and so did the
  unkeyed own scripts (flat timing, boundary tables, scan shift, four-state
  reset, equivalence, pin orders).
- The hand-off held releases 1.0 to 1.3 to their checksum lists. Its
  ``fjc_top_lp/CHANGES.txt`` lists the GDS, netlist, SPEF and the three
  Liberty views as changed against the block top, and the abstract, the
  constraints and the pin order as unchanged.

The clone's DEF, netlist and GDS of ``fjc_top_lp`` equal the working
checkout's; the SPEF differs only in its date line. The lock check had
nothing to compare in the clone, which has no locked copy beside it; it passed
in the working checkout's sign-off of lp-r04. The CI run of c19fd25 with an
empty HOME passed ``.ci/run`` in 26.9 minutes, about five more than release
1.5's, most of them the new stage's two flat timing sessions.
