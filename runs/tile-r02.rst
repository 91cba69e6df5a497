tile-r02: hold on the scan inputs
=================================

With the chains stitched and the pin plan cleared of the straps, the tile routed without
violations. After global route, hold at the fast corner missed by 0.4 ps on the first flop of
two chains, and the clock tree stage had already left only 1.6 ps where 6 ps was asked for::

    scan_in[1] (in)                                    78.1
    hold1586/Y (BUFx2_ASAP7_75t_R)                     90.1
    hold1587/Y (BUFx2_ASAP7_75t_R)                    101.9
    input659/Y (BUFx2_ASAP7_75t_R)                    113.7
    ...partial_carry[16]$_DFF_P_/SI                   113.7 arrival, 112.2 required, 1.6 slack (FF)

The same path at the slow corner had 11.8 ps of setup slack left.

Cause
-----

scan_in carried a 520 ps input budget against 150 ps for scan_out. With the input buffer and
two hold buffers, the path from scan_in to its first flop fills the rest of the period at the
slow corner, so the repair could not add the delay that hold at the fast corner needs. The other
end of the chain had room: the lockup latch launches on the falling edge and its output reached
scan_out 237 ps after the mean clock arrival, 64 ps inside its budget.

Fix
---

The chain budgets were moved by 50 ps toward the output, to 470 ps in and 200 ps out. The sum
stays at 670 ps, as for every tile-to-tile path, and the latch path keeps about 20 ps at its own
output.

==========================================  ==========  ==========
figure                                      tile-r02    tile-r03
==========================================  ==========  ==========
hold WNS, fast corner, after clock tree     1.6 ps      6.6 ps
hold WNS, fast corner, after global route   -0.4 ps     8.3 ps
setup WNS, slow corner, after global route  0.6 ps      7.5 ps
==========================================  ==========  ==========
