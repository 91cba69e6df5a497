========================
Plumbago-FJC release 1.1
========================

Release 1.1 is commit 35f7454. It changes one rule. STATUS.SAT_SEEN is set by every saturation of
``W + J[n]``, and ``W`` is 0 before the first delay word after the core reset,
so table entries that saturate on their own set the flag during bring-up. In
release 1.0 the flag waited for the first word. Ports, latency, the other
registers and fields, the crossing scheme and the tile are unchanged
(Plumbago-FJC interface, section Registers).

The change is made on release 1.0 (commit 0b01354) as it would be after
tape-out. The release 1.0 RTL, testbench, model and flow stay as they are, so
``make`` still rebuilds release 1.0, and the rebuilt layout must match its
hand-off checksums. The RTL, testbench and model changes are patches in
``eco/``, which make applies to a copy under ``build/eco``. The layout change is ``flow/top/eco.tcl``, a metal-only ECO on the
routed top (Plumbago-FJC plan, section Release 1.1 ECO).

The ECO
=======

The flag's qualifier, a copy of the word-seen register, fed one input of an
OR gate in the flag register's next-state logic. The ECO ties that input to
the net of a placed TIELO cell, and the five cells that fed only it (two
registers, a NOR2, an OR2 and a hold buffer) keep their places with their
inputs tied and their outputs unloaded. The two registers stay in scan chain
8. Run eco-r01:

==================================  ======  ==================
ECO figure (sign-off, frozen)       value   goal from the plan
==================================  ======  ==================
cells added                         0       0
cells removed                       0       0
cells resized                       0       0
cells moved                         0       0
nets routed again                   8       at most 13
==================================  ======  ==================

Ports, pins, pin order, outline, clock tree, placement and base layers are
unchanged against the release 1.0 layout. Sign-off times 28,062 endpoints
against release 1.0's 28,066, since the D inputs of the two abandoned
registers are tied.

The ECO's plan was reviewed (review table, section Release 1.1), and its four
findings were fixed before the sign-off. The reference model follows the new
rule, the rebuilt release 1.0 must match its hand-off checksums before the
ECO starts from it, the ECO script stops on a register mapping whose tie
level it cannot know, and the nets-rerouted goal follows a corrected count.

Sign-off
========

The tile and the ECO top give SIGNOFF PASS under the locked limits, the ECO
top with its own configuration (run eco-r01; the tile is run tile-r05):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fjc_tile``
     - ``fjc_top``, release 1.1
   * - Setup WNS at SS (677.9 ps)
     - +16.4 ps
     - +16.1 ps
   * - Hold WNS at FF
     - +8.4 ps
     - +6.5 ps
   * - Die area (goal)
     - 3,467.6 um2 (at most 3,500)
     - 72,160.7 um2 (at most 72,400)
   * - Static drop, worst rail
     - 0.39%
     - 1.30% (estimate)
   * - Power at the workload, TT
     - 16.81 mW
     - 331.6 mW (estimate)

The ECO's own configuration includes the top's locked limits, holds the
release 1.0 layout frozen and bounds the ECO's figures by the goals of its
plan. Its netlist is proved equal to the patched RTL, resynthesized.

Flat timing of the tile and the ECO top gives setup +8.7 ps at SS and hold
+6.5 ps at FF, and the same boundary table as release 1.0. With the
reference rule of release 1.2 (commit 66f03b5) flat timing reads setup +8.8
ps, and the tightest classes across a tile edge are the wrap registers of
tile 0 (hold +22.6 ps at FF, shift) and the core reset broadcast (setup +64.7
ps at SS). The patched
testbench's twelve runs pass on the patched RTL and on the ECO's netlists;
coverage is 100% of lines and branches, and the mutant check catches 30 of 30
and 20 of 20 in control logic. A clean clone of the release commit passed ``make
release`` in one piece, in 58 minutes on 15 cores (run record release-1.1):
SIGNOFF PASS for the tile, the top and the ECO top with the release bars,
every own script on the top and the ECO top, and the hand-off with its
read-back. Every sign-off figure equalled the working checkout's, and the
commits after 35f7454 add only the release's records.

Hand-off
========

``make handoff`` writes release 1.1 to ``build/handoff/fjc_tile`` and
``build/handoff/fjc_top_eco``, whose files keep the top's names, beside
release 1.0's top in ``build/handoff/fjc_top``. Against release 1.0:

- unchanged: ``fjc_top.lef``, ``fjc_top_pins.csv``, and the FF constraint
  files of both modes;
- changed: ``fjc_top.gds``, ``fjc_top.v``, ``fjc_top.spef``, the three timing
  models, and the SS constraint files of both modes, which name another
  reference register;
- the tile's files are those of release 1.0.

Checksums of ``fjc_top_eco`` from the hand-off of the release's clean-clone
run (run record release-1.1; generated by ``make handoff``, copied here). The
working checkout gave the same files. A rebuild gives the same files but the
SPEF, whose header carries the date. The tile's are in Plumbago-FJC release
1.0, section Hand-off checksums::

    f6285ddeef6cf255951e749fa90af0933480821c82a55014f4470f67e4d300cd  fjc_top.gds
    4fa33b49328fc61ec85b8db352c2c43b1d4d72af450da66925f01304607dee6f  fjc_top.lef
    f08ff5b9040068192a4aab8ade1113a5167cf9a065e2e0f8b75eebb089031e12  fjc_top.v
    3d8b3725bb3d3715d1a8dde23783299d9d3870231fd2bb8b431aaa3d53fc5f2d  fjc_top_ff.lib
    bc25b746892342f92f96bb50774e58c6bc32c65d33d443809679cbf0e657742d  fjc_top_func_ff.sdc
    68f12947b5b89412df7a036866ef28c229010bc334702ae3cba4cdaa4e9b61ca  fjc_top_func_ss.sdc
    48c44a5f67f464c8e320aa960cccbc844645594ac170e54d49ad1c7ad0582c49  fjc_top_pins.csv
    2e09e91c85eb00bfd64a10ed43888e150b168e4866aa5827fd0d0e29f6b7005d  fjc_top_shift_ff.sdc
    63bc59467d09e177650c4f71bbac3ea54647876df9ef8082e0835907889ae187  fjc_top_shift_ss.sdc
    b38922be6a605bc03b1327c8d1a24ac9bb37662d5f8127cb4623087052185f9c  fjc_top_ss.lib
    7a221862e8d43ddc69a4c94861190c9c3c385f896063dcc5a485483b35c93f99  fjc_top_tt.lib

Known limitations
=================

- A core reset of one edge under ``test_mode`` with the table on can leave a
  stale row that sets SAT_SEEN with ``W`` = 0. The reset is shorter than the
  interface allows, and no test covers it (review table, EC-8).
- The eight table macros have a typical-only view, derated by 10%. Every path
  through them, their power and the top's static drop are estimates, and the
  macros are empty cells in the GDS.
- The top's utilization is 64.87%, 0.13 points inside 62 +/- 3%.
- Hold at the top is 6.5 ps at FF, on a scan link between two table
  registers.
- The sign-off deck checks 154 of the top's 770 windows a run; the windows
  that no draw reached are not checked. On the ECO's layout two more draws
  (``--seed`` 11 and 22, ``--only drc``) passed besides the run's own.
- The ECO has no early sign-off, since it places nothing and starts from a
  routed layout.
- The testbench run ``sat_before_word`` strobes with ROWS_M1 = 0, where every
  slot starts a pass, so the flag is set before the strobe and the strobe's
  bound holds without deciding it (review table, EC-9).
- The two abandoned registers still take the clock, so they cost their clock
  pins' power. Their D inputs are constant, so the stuck-at faults of the
  five abandoned cells cannot be tested.
- Under ``test_mode``, ``out_valid`` at the first edge after a reset's fall and
  the APB side's response to a reset shorter than a ``pclk`` period are not
  specified.
- In shift mode, OpenSTA needs the clock gates' test enables made don't-care
  (Plumbago-FJC integration notes, section Hand-off).
