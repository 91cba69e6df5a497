lp-r02: the recovery with the clock leaves first
================================================

The second attempt of the release 1.2 plan adds the clock leaf measure to
lp-r01's: a leaf buffer of the tile's tree whose registers are all off the
port paths takes a smaller master, while the margins hold and the clock pins'
slew stays within 50 ps at SS. The leaves go first, since in a trial with
them last the other measures had spent the slack and no leaf passed. The
run used the same scripts as lp-r01 (``flow/tile/power.tcl``, extraction,
``flow/tile/power_fix.tcl``) outside ``make``, in ``build/lp_r02``, started
from the routed tile of release 1.0 (``build/fjc_tile/final.odb`` and its
SPEF) with the measures ``clock size threshold hold``. The command lines are
kept in ``tools/logs/lp-r02.txt``.

Result
------

.. code-block:: text

   measures: clock size threshold hold, floors 20 ps setup and 12 ps hold, slew bound 100 ps
   clock leaves made smaller: 15
   downsized: 3867
   threshold swaps: 871
   hold buffers removed: 82, made delay cells: 172
   start: setup WNS ss 16.28 ps, hold WNS ss 24.28 ps, ff 8.39 ps
   routed: setup WNS ss 16.46 ps, hold WNS ss 24.27 ps, ff 7.41 ps
   Error: power_fix.tcl, 91 the routed tile gives away margin, see 9_final.txt

Fifteen of the 65 leaves of the main clock passed in the session (eleven
BUFx12f to BUFx10, three to BUFx6f, one to BUFx8), and of the other 50, every
leaf that was tried took hold from the paths between leaves. On the
extracted wires the later leaves cost 1.0 ps of hold at FF (8.39 to 7.41 ps),
which the second session repairs only for setup, so the stage stopped. Its
power was not measured: the layout gives margin away and was not signed off.
A leaf saves about 5 uW (BUFx12f to BUFx6f bounds 0.396 mW over 81 leaves),
so the fifteen would have been worth about 0.05 mW.

A rebalanced tree would be needed for the leaves' share, with the insertion
delay held for the frozen top. That is the rebuild of lp-r03's kind, and it
moves the port registers' arrivals.
