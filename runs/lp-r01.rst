lp-r01: power recovery on the routed tile of release 1.0
=========================================================

The first attempt of the release 1.2 plan (Plumbago-FJC plan, section Release
1.2 power recovery): downsizing, threshold swaps and hold buffers, on the
routed and filled tile of release 1.0 as ``make`` rebuilds it and as its
hand-off checksums confirm. The stage is ``flow/tile/power.tcl`` with
``flow/tile/power_kept.tcl``, then extraction of its result, then
``flow/tile/power_fix.tcl`` on the extracted parasitics (``make
fjc_tile_lp-final``, measures ``size threshold hold``, floors 20 ps setup and
12 ps hold, slew bound 100 ps). We chose a recovery stage over a rebuild
because the top of release 1.1 is frozen and reads the tile's insertion delay
and views, which a new tree or placement would move.

What the stage did
------------------

From ``build/fjc_tile_lp/9_power.txt`` and ``9_final.txt``:

.. code-block:: text

   kept: 106 clock tree cells but for the leaf measure, 3039 cells on port paths, 272 registers on their leaves
   measures: size threshold hold, floors 20 ps setup and 12 ps hold, slew bound 100 ps
   downsized: 3864
   threshold swaps: 878
   hold buffers removed: 82, made delay cells: 179
   nets routed again: 7540
   start: setup WNS ss 16.28 ps, hold WNS ss 24.28 ps, ff 8.39 ps
   routed: setup WNS ss 15.33 ps, hold WNS ss 24.27 ps, ff 8.39 ps
   faster thresholds: 3
   final: setup WNS ss 16.73 ps, hold WNS ss 24.27 ps, ff 8.39 ps

Most of the downsizing is INVx1 to INVxp33 or INVxp67 (2,052) and NOR2x1 to
NOR2xp33 or NOR2xp67 (650), on the adder trees. Rerouting the 7,540 nets
took 1.0 ps from a path that no measure touched (new neighbours), and three
FAx1 cells on it became SLVT, which changes no wire. The stage takes about a
minute; the router's check found nothing.

Two versions were signed off on the way. The first also swapped registers to
RVT and had no slew bound; it reached 16.18 mW and passed the tile's sign-off
but for power, but flat timing read the top's worst setup at 8.4 ps against
8.7 ps, and its in-session slew count hid nine pins at Liberty's 320 ps limit
in the next trial. The registers now keep their thresholds, since a lighter
clock pin moves its leaf's arrival, and a changed cell's output slew must
stay within 100 ps or its start's (60 ps kept half the downsizing, 16.42 mW
by the stage's own estimate).

Sign-off
--------

``signoff run signoff/fjc_tile_lp.toml --record``: SIGNOFF OPEN, 27 checks
passed, the power goal open (listed in ``signoff/pending``).

===================================  ==========  ==========
Figure                               1.0         lp-r01
===================================  ==========  ==========
power_mw (goal at most 15.13)        16.811      16.228
setup WNS, func SS                   +16.4 ps    +17.4 ps
hold WNS, func and shift FF          +8.385 ps   +8.388 ps
setup WNS, shift SS                  +38.7 ps    +38.8 ps
mean clock arrival, SS               138.5 ps    138.5 ps
clock skew                           12.7 ps     12.8 ps
cell area                            2,308.2     2,261.7 um2
utilization (sign-off)               67.7%       66.4%
static drop                          0.39%       0.39%
cells resized / removed (goals)                  4,479 / 82 (9,332 / 719)
cells added / moved (goals)                      0 / 0 (5,946 / 0)
nets rerouted                                    4,960
===================================  ==========  ==========

Frozen ports, pins, pin order, outline, clock tree, logic and placement are
unchanged, the 82 removed hold buffers excepted. Equivalence with the RTL,
the electrical limits and the DRC deck passed on the new layout.

The breakdown after the run (``make power-breakdown``, in
``runs/power/fjc_tile_lp-1.2.txt``) shows where the 0.583 mW came from:

===================  ==========  ==========
Class                1.0         lp-r01
===================  ==========  ==========
clock network        2.514 mW    2.518 mW
registers            8.745 mW    8.573 mW
combinational        4.501 mW    4.191 mW
hold buffers         0.258 mW    0.196 mW
port buffers         0.618 mW    0.617 mW
repair buffers       0.176 mW    0.133 mW
===================  ==========  ==========

The registers gain through their outputs, which now drive the smaller input
pins of the xp cells.

Flat timing and the top
-----------------------

The top of release 1.2 (``signoff run signoff/fjc_top_lp.toml --record``) is
release 1.1's layout with this tile's GDS and views. Its sign-off gives the
same setup (+16.1 ps at SS) and hold (+6.5 ps at FF) as release 1.1, and is
OPEN only on the power goal (322.26 mW against 304.71 mW), the levels check,
which takes the tile's OPEN run as open, and the frozen check, which stops
because the layout equals its start (``signoff/pending``; the own check
``lp_top_frozen`` compares the DEF and netlist instead, and was seen to fail
against release 1.0's DEF).

Flat timing of the top of release 1.2 (``make flat-lp``) was first held to
release 1.1's and read 8.6 ps of worst setup at SS against 8.7 ps. The path
(``dly_word`` into ``delay_words``) lies in the top, and it was unchanged
but for its input budget: the budget counts from the register nearest the
mean clock arrival, and among 50,000 registers a drift of the mean far under
a picosecond had named another one (``u_tile_12`` ``u_exchange.samples_b[4]``
for ``u_tile_09`` ``c1_g2[11]``), 0.12 ps later (8.564 against 8.684 ps in
a session of ``scripts/flat_timing.tcl`` that printed the slack in full).
This is the hazard that the hand-off constraints had (release 1.2 issue,
item 8), so flat timing now chooses the register as they do, on arrivals
rounded to 0.1 ps, and the boundary table of releases 1.0 and 1.1 was
written again with it. ``make check-margins-lp`` (``scripts/check_margins.py``)
then holds release 1.2 to release 1.1:

=====================================  ===========  ===========
Flat figure                            1.1          1.2
=====================================  ===========  ===========
worst setup (func SS)                  +8.8 ps      +8.8 ps
worst hold (func and shift FF)         +6.5 ps      +6.5 ps
tightest class, setup                  +50.6 ps     +50.9 ps
tightest class, hold (table write)     +12.5 ps     +12.5 ps
wrap registers of tile 0, hold, shift  +22.6 ps     +22.6 ps
wrap registers of tile 0, hold, func   +23.7 ps     +23.6 ps
shift SS, worst setup                  +125.2 ps    +125.1 ps
=====================================  ===========  ===========

Some classes through kept port cells moved by a tenth of a picosecond or two,
because rerouting changed their wires' neighbours. None is the tightest.
Insertion delay to every flop stays between 349.6 and 427.9 ps at SS.

What was not checked here
-------------------------

- Glitch power, which the sign-off workload leaves out.
- The kept port-path cells (3,039) and the tree above the leaves were not
  touched, so their share of the power was not worked on.
