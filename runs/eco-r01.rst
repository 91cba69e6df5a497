eco-r01: release 1.1 as a metal-only ECO on the routed top of release 1.0
==========================================================================

Release 1.1 sets SAT_SEEN for every saturation of ``W + J[n]``, with ``W`` = 0
before the first delay word (Plumbago-FJC plan, section Release 1.1 ECO). The
ECO stage (``flow/top/eco.tcl``) read the routed and filled top of release 1.0,
as ``make`` rebuilds it and as the release 1.0 hand-off checksums confirm, and
changed only its wiring.

What changed in the database
----------------------------

The flag register's next state was mapped to ``_19915_`` (INVx1) after
``_19914_`` (OR3x1), whose inputs are the synchronous reset, the inverted OR
of the eight group flags, and QN of ``u_formation.group_word_seen``. The stage
tied that input to 0 and abandoned what fed only it. From its report
(``build/fjc_top_eco/eco.txt``):

.. code-block:: text

   abandoned cells 5
     u_formation.group_word_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_R
     _19992_ NOR2x1_ASAP7_75t_R
     word_seen$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
     hold5978 BUFx4_ASAP7_75t_R
     _19994_ OR2x2_ASAP7_75t_SL
   tied pins 8
     _19914_/C from _02630_ to net1889
     u_formation.group_word_seen$_SDFF_PP0_/D from _14756_ to net1889
     _19992_/A from _02636_ to net1889
     _19992_/B from net5341 to net1889
     word_seen$_SDFFE_PP0P_/D from net5839 to net1889
     hold5978/A from _14758_ to net1889
     _19994_/A from net6854 to net1889
     _19994_/B from _14756_ to net1889
   nets routed again 8
   routing violations 0, antenna violations 0

``net1889`` is the TIELO cell beside table macro 3 that ties a masked
write-data pin, about 3 um from the OR gate. It was the nearest tie for all
six cells. The two registers keep their clocks and their chain places (chain
8, positions 143 and 144), and the three gates keep their places with their
outputs unloaded. The change needed no new cell, so it is metal-only. The
eight nets lie within x 10.7 to 22.2 um and y 67.4 to 91.2 um at the west end
(from the two DEF files), and the three that are left with a driver alone
(``_14756_``, ``_14758_``, ``net5839``) have no wire now. The stage takes
about 5 s.

Frozen figures
--------------

Sign-off's frozen check against the release 1.0 DEF, with the goals of the
ECO's plan:

==================  ======  ==========
figure              value   goal
==================  ======  ==========
cells added         0       0
cells removed       0       0
cells resized       0       0
cells moved         0       0
nets rerouted       8       at most 13
==================  ======  ==========

Ports, pins, pin order, outline, clock tree, placement and base layers: 0
changes each. The plan first set the nets-rerouted goal at 15, from a count of
eight tied cells. The review found six (review table, EC-7), and the goal is
13; the run gave 8 under both.

Worst paths before and after
----------------------------

============================================  ============  ============
figure                                        release 1.0   eco-r01
============================================  ============  ============
verdict                                       PASS (top)    PASS
setup WNS, SS (sign-off)                      16.1 ps       16.1 ps
hold WNS, FF (sign-off)                       6.5 ps        6.5 ps
flat setup, func SS / flat hold, func FF      8.7 / 6.5 ps  8.7 / 6.5 ps
saturation flag D, setup at SS (own)          257.8 ps      259.7 ps
saturation flag D, hold at FF (own)           40.0 ps       64.2 ps
timed endpoints (sign-off)                    28,066        28,062
power at the workload, TT (estimate)          331.6 mW      331.6 mW
static drop, worst rail (estimate)            1.30 %        1.30 %
============================================  ============  ============

The worst setup path is still a ``dly_word`` input into the ``delay_words``
registers, and the worst hold path a scan link between two table registers;
the ECO touches neither.

The saturation flag's own figures come from ``scripts/sat_flag_timing.tcl``
(``make sat-flag-timing``, built up to commit b298917). It times the D input of
``u_formation.saturation`` in each layout's final database with its SPEF and
the functional constraints, one corner a session, and writes to
``build/sat_flag_timing``:

.. code-block:: text

   FIGURE fjc_top_ss u_formation.saturation$_SDFF_PP0_/D setup_slack 257.8 ps
   FIGURE fjc_top_ff u_formation.saturation$_SDFF_PP0_/D hold_slack 40.0 ps
   FIGURE fjc_top_eco_ss u_formation.saturation$_SDFF_PP0_/D setup_slack 259.7 ps
   FIGURE fjc_top_eco_ff u_formation.saturation$_SDFF_PP0_/D hold_slack 64.2 ps

The setup path runs from the core reset synchronizer
(``u_core_reset.second_stage``) through the reset buffers and the OR gate. The
hold path began at ``group_word_seen`` and now begins at a group flag
(``group_saturated[2]``). These figures are up to 0.2 ps above the ones this
record first gave (257.6, 259.5, 40.0 and 64.1 ps).

Sign-off times 4 endpoints fewer, after the D inputs of the two abandoned
registers were tied. Flat timing of the ECO gave the same boundary table as
release 1.0, class by class.

Sign-off
--------

The whole sign-off of the ECO's configuration, with ``--record`` since its
figures were new to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1002 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS fjc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The twelve testbench runs passed on the patched RTL, on its synthesized netlist
and on the ECO's netlist (gatesim, 24 items). Coverage is 100% of lines (277)
and branches (96), and the mutant check caught 30 of 30 and 20 of 20 in
control logic. The tile's whole run (tile-r05) serves the levels check. The
run took 17 minutes with eight jobs.

Two more draws of the deck's windows on the ECO's layout (``--seed`` 11 and
22, ``--only drc``) passed as well, as the release 1.0 top's three did.

Checks
------

- Equivalence: the ECO's netlist against the patched RTL, resynthesized,
  EQUIVALENT. The same job with release 1.0's netlist gave NOT-EQUIVALENT, so
  the check tells the two rules apart.
- Scan shift simulation through all 13 chains of the ECO's netlist, and the
  four-state reset check on the patched RTL and the ECO's netlist: passed.
- Floorplan checks, pin alignment (0 misaligned), utilization, SLVT share and
  the pin order (held to release 1.0's committed file): passed.
- Hand-off: the abstract and the pin order equal release 1.0's. The layout,
  netlist, parasitics, the three timing models and the SS constraint files
  changed. The SS files name another reference register, since the mean
  clock arrival moved from 380.2261 to 380.2259 ps.

Failed on the way
-----------------

- The pin order check failed on the ECO's layout at first, on the comment
  line that names the DEF. It now compares pins only.
- The review found the reference model still on the release 1.0 rule (EC-4),
  no tie between the ECO's start and the release handed off (EC-5), a tie
  level taken from the pin name alone (EC-6) and the count behind the first
  goal (EC-7). Each was fixed before the whole sign-off.
- The testbench's flag model merged events across a clear, which no release
  1.0 run met. The new rule does, and the model now starts a new run of
  events once the core has taken a clear.
