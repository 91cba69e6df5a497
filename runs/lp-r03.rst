lp-r03: rebuild from the clock tree with RVT first
==================================================

The third attempt of the release 1.2 plan rebuilds the tile from its
placement with a power plan: every cell but the clock gates is made RVT
(``flow/tile/rvt_first.tcl``, 4,300 cells), and the tile's own stages follow
from the clock tree on (``flow/tile/cts.tcl`` to ``final.tcl``), so that the
tree's repair brings LVT and SLVT back only where setup needs them (``make
build/fjc_tile_rvt/final_timing.txt``).

Result
------

From ``build/fjc_tile_rvt/6_cts.txt`` and ``final_timing.txt``, with release
1.0's tile beside it:

======================================  ===========  ===========
Figure                                  1.0          lp-r03
======================================  ===========  ===========
setup WNS, SS, after the tree           +11.5 ps     +18.7 ps
setup WNS, SS, routed                   +16.3 ps     +7.2 ps
hold WNS, FF, routed                    +8.4 ps      +6.8 ps
mean clock arrival, SS                  138.5 ps     143.6 ps
mean clock arrival, FF                  84.4 ps      89.3 ps
SLVT cells                              899          967
cell area                               2,308.2 um2  2,310.5 um2
======================================  ===========  ===========

The repair did take LVT back, and more SLVT than release 1.0 had, so the
cells end about as fast as before, while the routed tile misses setup by
9.2 ps and hold by 1.6 ps against release 1.0's margins. The rebuilt tree
arrives 5 ps later at both corners, which the frozen top of release 1.1
would read as a skew at every tile boundary. The attempt was stopped there,
and neither signed off nor measured for power.
