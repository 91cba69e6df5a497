=============
Design review
=============

Before design work the plan was reviewed against the statement of work alone.
The review worked concrete cases through the plan, recomputed its budgets, and
kept only faults that a failing case shows. The plan was then fixed, and
Plumbago-FJC plan and Plumbago-FJC interface give the result. A second round
covered the arithmetic formats and the floorplan grid after they were fixed
in detail.

Each finding names the test or run that covers it. Testbench runs are given by
their plusarg (``+test=NAME``). Sign-off runs every testbench run on the RTL
and on the synthesized and final netlists of each level. All eleven runs of
release 1.0 passed in runs tile-r05 and top-r06, and the twelve of release 1.1
passed on the ECO of the top in run eco-r01. The status gives the run in which a check last
passed, or says what has not run. A covering check that does not exist yet is
marked planned.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - Block b reaches C at e2. A wrap register in tile 0 loaded from A's
       output at e1 holds block b, not b + 1, so sample 47 interpolates with
       its own block's samples. One in tile 15 loaded from C's output holds
       b - 2.
     - serious
     - Tile 0's wrap register loads from the ``adc_data`` pins, tile 15's from
       B's output.
     - ``workload`` (samples 0, 1, 46 and 47 with k = 0 and k = -1 in every
       block), ``vectors``
     - passed (tile-r05, top-r06)
   * - DR-2
     - Two configuration writes toggle the request 0, 1, 0. A core reset alone
       clears the core's copy and sees no edge afterwards, so the core runs
       with the jitter off while CTRL reads 1. An APB reset alone gives the
       mirror case, and a reset while an event toggle is 1 sets a false flag.
     - serious
     - Each domain's reset state crosses as a level. After either reset the
       APB side resends its configuration, and BUSY reads 1 until the core
       has it.
     - ``core_reset`` and ``apb_reset``, after an odd and an even number of
       writes
     - passed (tile-r05, top-r06)
   * - DR-3
     - ``clk`` runs 14.75 times faster than ``pclk``. Two strobes two core
       cycles apart toggle an event bit 0, 1, 0 within one ``pclk`` period,
       and STATUS misses them about 86% of the time. Saturation in two
       consecutive cycles cancels the same way.
     - serious
     - Set-only flags in the core, passed to ``pclk`` as levels. A write of
       one clears through a handshake that the core acknowledges.
     - ``strobe`` (strobes 1 to 14 cycles apart), ``saturation`` (1, 2 and 3
       cycles)
     - passed (tile-r05, top-r06)
   * - DR-4
     - ``scan_en`` sent to the tiles through a register: after a shift,
       ``scan_en`` falls for one capture pulse, but the tiles still see 1 and
       shift again, so every tile response is wrong. Under full scan the
       register shifts pattern bits itself.
     - serious
     - ``scan_en`` and ``test_mode`` reach the tiles as unregistered buffered
       nets, and ``scan_en`` is timed in ``shift``.
     - ``gaps`` (``test_mode`` reaches every clock gate in one cycle), scan
       shift simulation with load, capture (one pulse of each clock in turn
       at a top) and unload through every chain
     - ``gaps`` passed (tile-r05, top-r06). Scan shift simulation passed
       on the final netlists of tile-r05 (4 chains) and top-r06 (13 chains,
       the tiles' netlists included)
   * - DR-5
     - Top tree balanced to the tile pins, with the tile's 150 ps of insertion
       left as skew. A south tile's output path (J register, buffer, north
       tile's feedthrough, port buffer) reaches about 490 ps after the mean
       against 353 ps. At FF the delay-bus, valid and reset paths from the top
       miss hold by about 30 ps.
     - serious
     - The top's flops and the macros' ``rclk`` are balanced to the tiles'
       flops. The J registers sit at the north edge, and the feedthrough and
       port buffers are LVT.
     - Flat timing across the hierarchy at SS and FF in both modes, with the
       output and top-to-tile paths reported by name. Port budgets and the
       skew of port registers in each level's sign-off
     - passed: sign-off (tile-r05, top-r06), and flat timing of top-r06 at
       SS and FF in both modes, by boundary class (run boundary-r01). Worst
       flat hold is 6.5 ps at FF, and the south output path has 106.6 ps of
       setup at SS
   * - DR-6
     - One Horner step per stage: eight partial products and the addend need
       four 3:2 levels and a 20-bit add, about 673 ps in LVT at SS before
       wires against about 624 ps available. All-SLVT multipliers would make
       39% of a tile's cells SLVT.
     - serious
     - Two stages for each step. Latency becomes 13 of the 14 allowed.
     - Placed timing at SS, SLVT count, ``workload`` (latency 13 on every
       sample)
     - passed: setup +16.4 ps at SS and 6.2% SLVT (tile-r05)
   * - DR-7
     - SEQ_LEN = 2 and one idle cycle between valid blocks 9 and 10. A pointer
       that advances every cycle gives block 10 row 1, where a count of valid
       blocks gives row 0. A pointer that follows the valid would need it nine
       cycles early, which costs at least 18 cycles of latency.
     - serious
     - The sequence is indexed by time, since the jitter belongs to the sample
       clock, which runs through a gap. The system strobes again after a gap,
       and taps beside a gap take zero (DR-10).
     - ``gaps``
     - passed (tile-r05, top-r06)
   * - DR-8
     - SEQ_LEN = 127. CTRL is written, then SEQ_LEN = 64 20 ns later. The wrap
       falls on the ``pclk`` edge that updates SEQ_LEN, and the core takes a
       mixture of old and new bits.
     - minor
     - One transfer carries both registers from a holding register that loads
       only while idle. A write while busy is sent afterwards, and the last
       write wins.
     - ``apb`` (writes at every offset within one ``pclk`` period),
       ``strobe`` (strobe against a change)
     - passed (tile-r05, top-r06)
   * - DR-9
     - ``presetn`` rises just before a ``pclk`` edge and the master starts a
       write. ``apb_pready`` is 1 while the synchronized reset still holds the
       registers, and the write is lost.
     - minor
     - ``apb_pready`` is 0 while the synchronized reset is asserted.
     - ``apb_reset`` (an access during reset and in the first cycle after)
     - passed (tile-r05, top-r06)
   * - DR-10
     - The first valid block after reset takes samples 0 and 1 of its
       predecessor from a reset cycle, so a four-state simulation shows X on
       ``out_data`` with ``out_valid`` high. Delays formed from an unreset
       delay word make SAT_SEEN unknown.
     - minor
     - Taps from a slot without a valid block take zero at D. The delay word
       register resets to zero. Release 1.0 also flagged saturation only once
       a word had been received since reset; from release 1.1 the reset value
       counts as ``W`` = 0 (section Release 1.1).
     - Four-state reset simulation with X on the bus in idle cycles,
       ``gaps``, ``saturation``, ``sat_before_word`` (release 1.1)
     - passed: testbench runs (tile-r05, top-r06, eco-r01), and the
       four-state reset check on the RTL and on the final netlists of top-r06
       and eco-r01 (no control output unknown after reset)
   * - DR-11
     - S = 2: a row holds 32 entries, and 128 rows hold 4,096 samples against
       the 6,144 required.
     - minor
     - S is fixed at 3. S = 4 would need 64 entries a cycle, more than eight
       64-bit macros deliver.
     - None, the plan states it
     - not applicable
   * - DR-12
     - A period of 131 samples needs 6,288 entries when unrolled to a multiple
       of 48.
     - minor
     - No change. The capacity of 6,144 samples is the specification's,
       and whole rows keep one read per macro per cycle. The plan states that
       such periods are not supported.
     - ``sequence`` (1 and 128 rows, a 64-sample period unrolled to 192)
     - passed (tile-r05, top-r06)
   * - DR-13
     - A valid register gated with its stage's data: after one valid block
       followed by idle cycles, ``out_valid`` stays high and the block
       repeats.
     - minor
     - The valid chain runs every cycle, and only the data registers are
       gated.
     - ``gaps`` (a single valid block between idle cycles)
     - passed (tile-r05, top-r06)
   * - DR-14
     - Formation straight after the macro read: 240 ps for the read with the
       10% derate leaves about 418 ps for the route, an 11-bit add, saturation
       and setup. ``dly_word`` at 370 ps cannot also fan out to 48 adders.
     - minor
     - The read data is registered and the read starts a cycle earlier.
       ``dly_word`` and ``dly_sync`` are captured at the west edge.
     - Placed timing of the top at SS
     - passed: setup +16.1 ps at SS (top-r06), an estimate through the
       macros
   * - DR-15
     - A column pitch of 58 um is 1,208.33 M5 pitches and a row pitch of 61 um
       953.125 M6 pitches, so the partner pins of most columns and of the north
       row cannot share a track.
     - minor
     - Tile origins on a common grid of the track pitches (superseded by
       DR-18).
     - Pin alignment count
     - passed: 0 misaligned pins in 4,974 connections (top-r06)
   * - DR-16
     - The whole-die utilization counts macros and tiles (about 81%), while
       the top's cells over all free area give about 20%. A region 46 um wide
       holds only 1,570 to 1,800 um2 of cells at 62%, against about 1,700 um2
       needed before growth.
     - minor
     - 62% is defined as the top's cells over the top region's free area,
       less macros and halos, and measured by a project script. The region
       was widened to 55.296 um in the plan. Built from the synthesized
       netlist with four macros in a row, it was 44.928 um, the row's width.
       With three macros a row and a pair at the west edge it is 38.016 um.
     - Floorplan check (utilization)
     - passed: 64.87% (top-r06), after 47.1% in top-r04

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-17
     - The binary points of the Horner states and of the output were not
       fixed. With 12-bit states in the natural Q9.3 format, the worked example
       (taps -128, -128, 127, -128 and mu = 128) reaches h2 = 286.75 samples,
       which wraps. Taking the output at the state's LSB gives 61 where the
       input's LSB gives 15.
     - serious
     - States in Q10.2, output at the input's LSB with two bits of headroom,
       rounded half up. The bounds were found by exhaustive evaluation.
     - ``saturation`` (worked example), ``vectors``
     - passed (tile-r05, top-r06)
   * - DR-18
     - Origins on a 0.192 um grid line up the tracks only. A row pitch of
       61.056 um is 2,261.33 fins (27 nm) and a column pitch of 58.176 um is
       1,077.33 gates (54 nm), so the tile's cells would sit off the fin and
       gate grids.
     - serious
     - Tile origins on a 1.728 um grid, common to fins, gates and the M4 to M7
       tracks. Pitches of 63.936 and 65.664 um for the built tile.
     - Floorplan check (channels and origin grid), pin alignment count
     - passed: every origin on the grid, 0 misaligned pins (top-r06)

Closure
=======

These findings came from reading the finished design: timing across the tile
boundaries class by class, the paths through the typical-only table view,
and the hand-off views as chip integration reads them.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - CL-1
     - Tile 0's wrap registers load from the ``adc_data`` pins, whose minimum
       budget is 0 ps, and are clocked about 37 ps after the reference
       register at FF. Flat timing of top-r05 read 10.0 ps of hold there in
       shift mode, the least of any class across a tile edge.
     - minor
     - The top's hold repair takes 12 ps more at tile 0's clock pin (its own
       run only; sign-off's constraints are unchanged).
     - Flat timing by boundary class (run boundary-r01)
     - passed: 21.8 ps in shift, 23.6 ps functional, at FF (top-r06)
   * - CL-2
     - With CL-1's margin alone, hold repair gave the ``dly_word`` paths a
       third hold buffer: 9.7 ps of setup at SS in the top's own timing, 2.4
       ps in flat timing, whose budgets count from a reference register
       about 7 ps later.
     - minor
     - Hold repair keeps 12 ps of setup in hand.
     - Sign-off setup at SS; flat timing
     - passed: sign-off and flat setup in the README (top-r06)
   * - CL-3
     - The table macros' view is typical only, with 10% on its delays and
       nothing on its checks. The kit's flop moves 1.48 times slower at SS
       and 0.71 times at FF, so the view could be 83.5 ps early on a read at
       SS and 40.5 ps late at FF, and its checks 24 ps short at SS.
     - minor
     - Each macro path's slack measured against that allowance at both
       corners. All are covered (tightest: the write port's hold at FF,
       12.5 ps against 5 ps), so no margin was added at the macro pins.
     - Run boundary-r01, section Paths through the table macros
     - passed, an estimate (top-r06)
   * - CL-4
     - The hand-off constraints sourced a helper from the sign-off command's
       installation to place the port budgets, so an integrator's timer could
       not read them.
     - serious
     - ``make handoff`` writes plain SDC for each level, mode and corner,
       with each budget counted from a named reference register, and reads
       each hand-off set back into a fresh session.
     - Hand-off read-back (``make handoff-sdc``) and its self-test
     - passed: 8 sets within 0.01 ps of the layout's own timing (top-r06)
   * - CL-5
     - The layout's final timing report loads SS and FF in one session. Its
       FF setup slack of the top (126.7 ps) differs from one corner alone
       (131.6 ps) by 4.9 ps.
     - minor
     - None in the report, which informs only: sign-off, flat timing and the
       hand-off read-back load one corner a session.
     - Hand-off read-back
     - open: the report's FF figures read a few ps off

Release 1.1
===========

The ECO's plan (Plumbago-FJC plan, section Release 1.1 ECO) was reviewed
against the statement of work, the plan and the interface, with the release
1.0 netlist and the ECO's first result (run eco-r01) at hand. The review
worked the flag's path, the chains and the abandoned cells through cycle by
cycle and found EC-4 to EC-7. EC-1 to EC-3 are the ECO's own hazards, and
EC-8 and EC-9 came up while the new testbench run was written.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - EC-1
     - With the qualifier gone, entries that saturate in every slot set the
       core's sticky flag in every cycle. A write of 1 to SAT_SEEN in such a
       pass must read 0 until the clear has crossed back and then 1 again,
       and a reset of either domain must still clear the flag.
     - minor
     - None needed in the design: the flag's crossing (a set-only level into
       ``pclk``, a four-phase clear, an event in the clear's cycle wins) is
       unchanged. The testbench's flag model starts a new run of events once
       the core has taken a clear.
     - ``sat_before_word``, ``saturation``, ``core_reset``, ``apb_reset``;
       crossings check of the ECO
     - passed (eco-r01)
   * - EC-2
     - The two registers that lose their function stand at positions 143
       and 144 of chain 8. Removed, or with QN cut, they would shorten or
       break the chain.
     - serious
     - Both keep their clock, scan enable, scan input and QN to the next
       flop's scan input. Only D is tied, so in capture they load 0.
     - Scan shift simulation of the ECO's final netlist (13 chains, flush,
       load, capture, unload); frozen clock tree
     - passed (eco-r01)
   * - EC-3
     - Five cells lose their function. Left on their old nets they would
       load the reset and ``dly_valid`` buffers and toggle. Left open, their
       inputs would float.
     - minor
     - Every functional input goes to the nearest TIELO net, which also ties
       a masked write-data pin of table macro 3. Outputs are left unloaded.
     - Structure and electrical checks, equiv and rtl against the patched RTL
       (with the two registers extra), four-state reset check of the ECO's
       final netlist
     - passed (eco-r01)
   * - EC-4
     - The reference model kept the release 1.0 rule: a table of -512, the
       jitter on and no delay word leaves its flag at 0, while the patched
       RTL sets it.
     - minor
     - The model's change is a patch in ``eco/`` as well, and the ECO's design
       description names the patched model. Its unit test fails on the
       release 1.0 model.
     - ``make model`` (both models)
     - passed
   * - EC-5
     - The ECO starts from the release 1.0 top that make rebuilds. After a
       tool or flow change the rebuilt top could differ from the one handed
       off, and the frozen checks would compare against a layout that was
       never released.
     - minor
     - The rebuilt layout, netlist and abstract of both levels are held to
       the release 1.0 hand-off checksums before the ECO stage runs.
     - ``build/fjc_top/release-1.0.pass``, made before every ECO stage
     - passed
   * - EC-6
     - The script took the tie level from the qualifier's output pin alone. A
       register mapped with the complement and a reset to 1 would give the
       wrong level, and the flag could never be set.
     - minor
     - The script stops unless the qualifier is mapped as a register reset
       to 0. Equivalence proves the level: release 1.0's netlist against the
       patched RTL is not equivalent.
     - Equivalence of the ECO's netlist (own and sign-off)
     - passed (eco-r01)
   * - EC-7
     - The plan counted eight tied cells where there are six, and its goal of
       15 rerouted nets left room for seven nets that the change never needs.
     - minor
     - Goal of 13 (7 nets that lose a pin and 6 tie nets at the most).
     - Goals check of the ECO's sign-off
     - passed: 8 nets (eco-r01)
   * - EC-8
     - A core reset of one edge under ``test_mode`` with the table on can
       leave a row of the last pass in the jitter register, and with ``W`` =
       0 it can now set SAT_SEEN. The release 1.0 qualifier hid this.
     - minor
     - None: the interface asks for resets of at least 40 ns, and this reset
       is shorter.
     - Not covered: ``reset_pulse`` keeps the table off and reads no flags
     - open
   * - EC-9
     - ``sat_before_word`` strobes with ROWS_M1 = 0, so every slot starts a
       pass, the table reaches the slots before the strobe, and the flag is
       already set when the strobe comes. The strobe's bound holds but does
       not decide the flag.
     - minor
     - None in the design. The interface gives no least crossing time, so no
       test within its bounds can make the strobe decide the flag; the run's
       first check (flag 0 while the table is off) bounds it from the other
       side.
     - ``sat_before_word``
     - open: the test's weakness stands

Release 1.2
===========

The power recovery plan (Plumbago-FJC plan, section Release 1.2 power
recovery) was reviewed before its first run, against the release 1.2 issue,
with the breakdown of the release 1.0 tile, the draft recovery stage and
trial sessions on the routed tile at hand. The review found PR-1 to PR-12.
The plan, the breakdown script and the stage were revised before run
lp-r01.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - PR-1
     - The bounds that showed 15.13 mW out of reach left out the kit's xp
       sizes and the tree's buffer sizes. With them, every bound taken in
       turn leaves the tile at about 15.05 mW.
     - serious
     - The breakdown script tries every drive of a function, xp included,
       and bounds the leaves at BUFx6f. The plan now says that only the
       sum of the bounds, with no regard to timing, reaches the target.
     - Breakdown of the release 1.0 tile (runs/power)
     - fixed
   * - PR-2
     - Downsizing was dismissed at 0.05 mW. A guarded trial with xp sizes
       saved 0.148 mW at 20 ps of setup.
     - serious
     - Downsizing with xp sizes is the first measure of the stage.
     - lp-r01
     - fixed
   * - PR-3
     - The plan had no clock tree measure, and the rebuild kept the same
       buffer list.
     - serious
     - The stage has a leaf measure for leaves off the port registers,
       with the margins and a 50 ps clock slew bound at SS.
     - lp-r02
     - open: 15 leaves passed in the session, and the routed tile lost
       1.0 ps of hold at FF, so the measure was not kept
   * - PR-4
     - The registers' "clock pin" share kept the outputs' switching, and
       the tree's pin share kept its own buffers' inputs.
     - minor
     - The script holds the outputs still too and splits the tree's load:
       clock pins 4.278 mW, outputs 2.634 mW, tree buffer inputs 0.163 mW.
     - Breakdown of the release 1.0 tile
     - fixed
   * - PR-5
     - The expected savings were twice what the draft stage gave (16.67 mW
       after swaps and hold removal), and 454 of the 719 hold buffers lie on
       kept port paths.
     - minor
     - The expected figures are restated from the bounds and the trials.
     - lp-r01
     - fixed
   * - PR-6
     - The hold buffer loop had no setup guard, the final check let 0.05 ps
       go, and it judged the routed result on stale parasitics.
     - serious
     - Every change goes through one margin test (setup, hold at both
       corners, slew and capacitance counts). The routed result is
       extracted and a second session holds it to the start's setup at SS
       and hold at FF with no tolerance.
     - lp-r01 (stage 9_final)
     - fixed
   * - PR-7
     - The RVT-first rebuild changes port paths and the tree, which the
       plan's keeps and goals forbid, and had no configuration.
     - minor
     - The plan says that the rebuild is judged first by the layout's own
       timing against release 1.1's margins and is signed off only if it
       holds them.
     - lp-r03
     - passed as a record: the rebuild missed setup by 9.2 ps and hold by
       1.6 ps and was stopped before sign-off
   * - PR-8
     - The first and second attempts were one stage with one switch.
     - minor
     - The attempts are the in-place recovery, the same with the clock
       leaves, and the rebuild with a power plan, each with its record.
     - lp-r01 to lp-r03
     - fixed
   * - PR-9
     - Resizing hold buffers, which the issue lists, was missing.
     - minor
     - A hold buffer that must stay becomes HB1xp67 where the margins
       allow.
     - lp-r01
     - fixed
   * - PR-10
     - The top's power bound of 304.7 mW was rounded below the figure that
       a tile at exactly 15.13 mW gives (304.707 mW).
     - minor
     - The bound is 304.71 mW, and the plan names the top's own cells and
       the macros' estimate behind it.
     - fjc_top_lp configuration
     - fixed
   * - PR-11
     - xp masters have other pin shapes, so resized cells need new routes.
     - minor
     - Every net on a resized cell is routed again, and the router's check
       must find nothing.
     - lp-r01
     - fixed
   * - PR-12
     - The plan left out the electrical bar after changes, the clock gates'
       share, the repair buffers' counts, the review rows, and that releases
       1.0 and 1.1 stay buildable.
     - minor
     - Added to the plan, and the breakdown lists every master of every
       class.
     - Plan, this table
     - fixed

1.6 GHz grade
=============

The grade's plan (Plumbago-FJC plan, section 1.6 GHz grade) was reviewed
before its first layout run, against the grade's issue, with release 1.1's
timing at 625 ps, the grade's constraints, configurations and make rules at
hand. The review found GR-1 to GR-11. The plan, the make rules and the
timing stage were revised before run fast-r01.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - GR-1
     - The grade's layout timing, whose figures go into the runs table,
       still came from a session of both corners, which mixes the corners'
       clock latencies (CL-5). The folded library cures only the dropped
       arcs.
     - medium
     - The timing stage reads one corner a session for the grade's levels
       (SINGLE_CORNER_TIMING), and make joins the two reports. Repair stays
       in one session of both corners, with the folded library.
     - fast-r01 final timing against flat timing and sign-off
     - fixed
   * - GR-2
     - The fallback for the delay word capture (a later clock) was not
       worked through: the offset read from the report held 40 ps of
       derate, and the port-register window of 31.25 ps, hold at the port
       and the formation stage behind the registers were left out.
     - medium
     - The plan sizes the offset without the derate (about 20 ps), names
       the three limits, and keeps synthesis and repair as the measures.
     - fast-r01 stage table, sign-off clocks check
     - fixed in the plan
   * - GR-3
     - The top's hold repair settings (12 ps of setup in hand, 20 ps more
       hold uncertainty at tile 0) were not derived again for 625 ps, where
       three classes have less than 12 ps of setup.
     - medium
     - The plan names those classes and their hold at FF (8.2 ps or more),
       and the mending by hand should one read under 6 ps of hold and under
       12 ps of setup.
     - fast-r01: the capture read +2.9 ps of hold and +14.9 ps of setup, so
       it was left; listed as a thin margin
     - fixed in the plan; margin thin
   * - GR-4
     - The SLVT cap had no control before the end, and the expected share
       had no derivation.
     - medium
     - A trial synthesis at 625 ps gave 10.5% SLVT. The share is read at
       placement, and SLVT is barred from repair as a grade setting should
       it pass 24% at global route.
     - Trial synthesis; fast_tile_slvt and fast_top_slvt checks
     - fixed in the plan
   * - GR-5
     - The tile's utilization estimate (69 to 71%) had no area behind it.
     - medium
     - The trial synthesis gave 0.8% more cell area than at 677.9 ps, so
       about 68.5% is expected.
     - fast_tile_utilization check
     - fixed in the plan
   * - GR-6
     - The drop estimates did not follow the plan's own power (the top at
       about 1.47%, not 1.43%), and the contingency named straps on M8 and
       M9, which would change the block's abstract.
     - medium
     - Figures corrected. The top's drop is read on the first routed top,
       and any grid measure stays on M7 and below.
     - fast-r01 drop check; make handoff abstract comparison
     - fixed in the plan
   * - GR-7
     - Releases 1.0 to 1.2 were said to rebuild byte for byte, but only
       release 1.0 had a guard in make, and shared scripts changed.
     - medium
     - ``make handoff`` checks every hand-off file of releases 1.0 to 1.2
       against the checksums of release 1.2's clean-clone run (SPEF aside).
       Seen to fail on a copy of the tile's hand-off with its netlist
       changed.
     - make handoff
     - fixed
   * - GR-8
     - CI time and the pending rows of a landing before closure were not
       planned.
     - medium
     - The plan estimates the grade's share of CI and says that open
       figures stand in the pending list until closure.
     - Clean-clone CI run
     - fixed in the plan
   * - GR-9
     - The committed timing record still showed the scan pair at 433/184 ps,
       while the constraints used 424/193 ps.
     - low
     - make grade-timing run again on the new constraints and the record
       committed.
     - make grade-timing
     - fixed
   * - GR-10
     - The plan's XOR arc table set the largest endpoint difference beside
       the worst hold through the cells, which are different endpoints.
     - low
     - Columns split.
     - make xor-arcs
     - fixed
   * - GR-11
     - The hand-off's pin order comparisons compared the committed file
       with itself, since every level copied it.
     - low
     - The hand-off compares the order written from each later release's
       own layout, less its first line, which names the DEF, with release
       1.0's committed order. Seen to fail on the grade top's order with
       one pin's layer changed.
     - make handoff
     - fixed

Findings of the release 1.2 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - RV-1
     - Release 1.2's top configuration asked for the frozen check, which
       compares a changed layout with its start. The top's layout does not
       change, so the check had nothing to judge, and three rows stood in
       the pending list marked as faults of the command.
     - low
     - The frozen table and its goals were taken out of the configuration,
       with the three rows. Since the top gained hold buffers in front of
       some tile pins (plan, section Hold at release 1.2's top inputs), the
       frozen table is back with the block top's layout as its start. It
       holds ports, pins, pin order, outline, clock tree, logic and
       placement to that start.
     - Whole sign-off of fjc_top_lp
     - fixed
   * - RV-2
     - Sessions of both corners drop the fast RVT XOR2 and XNOR2 arcs that
       have no slow twin (STA-1122), so hold at FF reads up to 8.7 ps late
       at some endpoints. The stages that repair hold, the layout timing and
       release 1.2's recovery stage are such sessions.
     - medium
     - Measured on releases 1.0 to 1.2 (plan, section 1.6 GHz grade): no
       figure and no decision moved, since those paths keep 26 ps of hold
       or more. The grade's stages read folded copies of the library, and
       its layout timing reads one corner a session.
     - make xor-arcs; check tests fold/*
     - fixed for the grade; releases 1.0 to 1.2 unchanged
   * - RV-3
     - The hand-off constraints' reference-pin replacement had failure
       branches that no run exercised.
     - low
     - Two self-test cases reach them: a budget whose clock has no chosen
       register, and a reference pin without a clock. Each must exit 1 with
       its message and no pass.
     - make handoff-sdc (self-test)
     - fixed

Long-table derivative
=====================

The derivative's plan (Plumbago-FJC plan, section Long-table derivative) was
reviewed once, against the derivative's requirements and the material at
hand: its RTL patches, the floorplan, grid and clock tree stages, its make
rules and its sign-off configuration. A first trial run, long-r01, had
already been routed when the review ran, and its whole sign-off was still
running, so the rows quote its reports where they show a case. LT-1 to LT-5
were found when the derivative's architecture was reviewed, before the plan
was written, and LT-6 to LT-12 in this review. The plan, the stages and the checks were
revised for every row before run long-r02, and the status gives the run that
covered each.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - LT-1
     - No region width holds sixteen macros at the top's 62%. The die's
       131.76 um hold three macro rows at most (four need 134.4 um), and the
       macros cannot turn, since their pins and supply bars are on M4. Rows
       of six, four and six in facing pairs take 3 x 23.426 + 2 x 0.766 =
       71.8 um, and the block's strip for tile 0's and tile 15's west pins
       5.464 um more, so 77.76 um (45 grid steps). The top's cells, about
       1,750 um2, then fill about 35% of some 5,170 um2 of free area. At 62%
       the region would be about 57 um wide, room for twelve macros.
     - serious
     - The width comes from the macro rows and no logic is added. The plan
       reports the top's utilization with its cause and holds it to its own
       value (31% within 3 points), and the outline stands as a goal on
       ``die_area_um2`` (at most 77,700 um2). The strap rule (LT-4) made the
       region one step wider than estimated, 79.488 um (46 steps), for a die
       of 589.140 by 131.760 um.
     - Floorplan check of the derivative (``make checks-long``); die-area
       goal in the configuration
     - check passed on long-r02 (32.50%); goal passed in the sign-off of
       long-r02 (77,625 um2)
   * - LT-2
     - The outline goes from 4.16:1 to about 4.46:1 (4.47:1 at the plan's
       width), further from the specification's "about 4:1".
     - minor
     - No change. The sixteen tiles set most of the length and the region
       grows only by what the macros need. The derivative's limits carry no
       outline goal, and the plan gives the ratio with its cause. The plan's
       511.5 um for the tiles counts eight column pitches. The tiles and
       their seven channels take 506.196 um (509.652 um with the east
       strip), 86% of the die's 589.140 um, and the figure is to be
       corrected.
     - Die-area goal in the configuration; floorplan stage report
     - plan corrected (506.196 um, 86%); aspect 4.47 in long-r02
   * - LT-3
     - ``adc_valid``'s pin has little room on the south edge between the
       macro rows and column 0, where the strip also carries the wires to
       tile 0's and tile 15's west pins.
     - minor
     - The floorplan stage keeps a strip at least as wide as the block's
       5.464 um and places the pin in its middle. At 46 steps the strip is
       6.382 um and the pin stands at 76.297 um.
     - Pin-shift check (``adc_valid`` free, every other south and north pin
       moved by 41.472 um); router violation count
     - passed on long-r02 (pin at 76.080 um in a strip of 6.814 um, 0
       routing violations, 0 of 1,855 pins off place)
   * - LT-4
     - The widening (39.744 um at 45 steps) is not a whole number of
       7.104 um M7 strap pitches. The straps stay on the tile columns and
       the macros at the west edge, so the straps move against the macros'
       bar ends, where a crossing strap broke the M5 width rule in the block
       (248 markers, top-r05).
     - moderate
     - The floorplan stage searches each width from the narrowest and places
       each pair where its four bar ends clear the straps. Run long-r01 then
       showed the row ends at the macros' halos to need the same clearance
       (48 M5.W.3 markers at one channel), so the search keeps both clear,
       with channels from 5.842 um, still at 46 steps, and the grid stage
       stops on a strap across a row end in the top region. At 45 steps the
       straps stand at 3.088 um (modulo 7.104 um) and the strip would be
       2.926 um. At 46 steps (4.816 um) every pair fits with a strip of
       6.382 um. Worked again for this review: no placement of the pairs at
       45 steps leaves the 5.464 um strip, even at the grid stage's bare
       0.1 um margin (4.654 um at best), so 46 steps is the narrowest. The
       grid stage still stops on a crossing.
     - Grid stage's bar-end stop; DRC in sign-off
     - grid stage seen to stop on long-r01's floorplan; DRC passed in
       the sign-off of long-r02 (0 markers) and in a second draw of
       windows
   * - LT-5
     - A stage of its own for the 2:1 bank select would spend the spare
       stage of latency, and reading the macros a cycle earlier instead would
       need the pointer's next state, since the strobe is registered.
     - minor
     - No stage. The select sits in the read register's stage, controlled
       by the bank bit registered with the read, and latency stays 13. The
       block's read data path had 314.2 ps of setup at SS in flat timing (its
       boundary table).
     - Flat timing at SS (table read data); ``+test=workload`` (latency)
     - passed on long-r02 (table read 261.9 ps at SS; latency 13 in the
       bench)
   * - LT-6
     - The plan's remedy for a drop over 1.5% (M7 pairs over the macro rows
       at half the pitch, clear of the bar ends) is not clear of them. At
       79.488 um the extra straps stand at 1.264 um (VSS) and 2.736 um (VDD)
       modulo 7.104 um, 0.056 um from ``u_ram_0``'s east bar end (8.312 um),
       0.104 um from ``u_ram_2``'s (57.992 um), 0.192 um from ``u_ram_1``'s
       west end (24.240 um) and 0.358 um from ``u_ram_8``'s (15.114 um), all
       within the 0.372 um at which the grid stage stops. Eleven of the
       sixteen macros stand at these four places. With both strap sets, the
       floorplan search first keeps the 5.464 um strip at 48 steps
       (82.944 um), a die of 78,080.5 um2 over the 77,700 um2 goal, and every
       south and north pin would move again. The estimate itself gives no
       figure.
     - minor
     - The plan gives the estimate as a figure. Each macro still draws its
       2 mW through one VDD and one VSS strap, as in the block, so the local
       drop at a macro does not grow, and the block read 1.30%. The remedy
       becomes straps placed macro by macro where the bar-end rule admits
       them, or wider M7 straps over the macros, under the same stop.
     - Sign-off IR check; grid stage's bar-end stop
     - plan corrected; drop passed in the sign-off of long-r02 (1.14%
       VDD, 1.29% VSS, estimates)
   * - LT-7
     - The top's registers arrive later than the tiles' flops, and the clock
       tree stage can only delay them further. In long-r01 the stage read
       the top's registers at 461.3 ps mean at SS against 435.1 to 437.5 ps at
       the tiles' flops and added no balance buffer, since it acts only when
       the tiles are later. Routed, the top's flops read 406.9 ps against
       388.6 to 395.3 ps (11.6 to 18.3 ps later; the block read 381.0 against
       377.3 to 381.2). The register tree taps the trunk at the node for
       columns 0 and 1, about 111 um from the west edge (69 um in the
       block), and runs back to a buffer at about 52 um (24 um) to spread
       over sixteen read clocks in a region twice as wide. The plan's remark
       that the trunk to the tiles is longer points the other way. Paths from
       the top into the tiles pay for it: in flat timing at SS the
       ``blk_valid`` broadcast keeps 84.9 ps (158.3 ps in the block), with
       its register's clock 71.8 ps after the capturing flop's (53.6 ps).
     - moderate
     - The plan states a bound on the gap between the top's and the tiles'
       mean arrivals in either direction (half a balance buffer, 10 ps) and
       the remedy for a late register tree (a tap nearer the root, or delay
       on the tile branch). The clock tree stage stops on a gap beyond the
       bound. Done: the derivative's tap is a BUFx12f, and the stage stops
       when the top's registers trail by more than one balance step (20 ps),
       since the grade's released top trails by 14.8 ps at that stage;
       balance buffers close the other direction.
     - Clock tree stage report; flat timing (``make flat-long``)
     - stop seen at 25.9 ps on long-r01's placement; passed on long-r02
       (8.6 ps at the tree stage, 3 ps routed)
   * - LT-8
     - The bank bit's register and the macros take row 128's address at the
       same edge, so the select's control changes with the read data, not a
       whole cycle before it as the plan says. It drives the selects of all
       480 used bits across the region, the same fan-out as the read
       enable's register, whose paths set the worst setup into the read
       register: 133.6 ps at SS in the sign-off of long-r01 (126.2 ps in the
       block), against the 314 ps that the plan cites for the data.
     - minor
     - The text is corrected, and the select's timing is given by the
       control path's slack and the data path's.
     - Sign-off setup at SS
     - plan corrected; passed in the sign-off of long-r02 (setup +33.9
       ps)
   * - LT-9
     - The section names no testbench run for what the derivative changes,
       and the sign-off of long-r01 ran release 1.1's testbench:
       ``+test=apb`` and ``+test=apb_reset`` failed on the ID read
       (0x464A4302 read, 0x464A4301 expected), which also stopped coverage
       and mutants. Unchecked: sequences across rows 127 and 128 and of 256
       rows, the TBL_DATA index wrap after row 255 entry 47, a write to the
       bank not being read in mid-read, and the 9-bit configuration word
       through both resets.
     - moderate
     - The plan names the testbench patch and its runs, with the ID change.
     - ``+test=long_registers``, ``+test=long_index_wrap``,
       ``+test=long_sequences``, ``+test=long_strobe``,
       ``+test=long_config``, ``+test=long_table_writes``,
       ``+test=long_resets``
     - passed in the sign-off of long-r02 (12 runs, 100% of lines and
       branches; mutants 30 of 30 and 19 of 20, survivor 109 outside the
       changed RTL)
   * - LT-10
     - The plan quotes 31.2% (1,631.7 um2 over 5,233.0 um2), the final
       stage's figure over the area of its rows. The floorplan check, which
       holds the value, reads 32.28% on long-r01 (1,733.8 um2 over 5,371.6 um2
       of free area). The block's section quotes the check.
     - minor
     - The plan quotes the check's reading and sets the held value from it.
     - Floorplan check (``make checks-long``)
     - plan corrected; check passed on long-r02 (32.50%)
   * - LT-11
     - Nothing holds the placement by data flow. The floorplan check counts
       sixteen macros and checks their orientation, facing pairs and
       keep-outs, but not which macros pair or in which row. A floorplan
       that paired ``u_ram_0`` with ``u_ram_9``, or put pair 3 in the south
       row, would pass it.
     - minor
     - The check ties each pair to ``u_ram_m`` (MY, west) and ``u_ram_(8+m)``
       (R0, east) in the row that the plan gives, and is seen to fail on a
       DEF with two macros swapped.
     - Floorplan check (``make checks-long``)
     - seen to fail on two bad fixtures; passed on long-r02
   * - LT-12
     - CI's mutant target runs the derivative's mutant check as well, which
       the plan's estimate leaves out. The block top's check with coverage
       took 505 s (``signoff run --only mutants``). Release 1.3's clean-clone
       CI took 22.6 minutes, and with the derivative's layout (about
       2 minutes from floorplan to views in long-r01), bench, coverage, early
       sign-off, equivalence and mutants it comes to 35 minutes or more.
     - minor
     - The plan counts the mutant run and gives a clean-clone CI time. If it
       is over 30 minutes, the derivative's mutants are limited to its
       changed files. Done otherwise: the block top's mutants, whose RTL has
       not changed since release 1.0, leave CI for that level's whole
       sign-off, and the derivative's stay whole.
     - Clean-clone CI run
     - passed: a clean clone of c64560f ran ``.ci/run`` in 23.4 minutes
       with an empty HOME
