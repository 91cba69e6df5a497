top-r01: first route of the top
===============================

The top was taken from its placement through the new clock tree, global route and detailed
route stages, against the tile's final views. The tree and global route met setup and hold on
estimated wires (setup +12.2 ps at the slow corner, hold +7.1 ps at the fast corner, no
overflow), but the router left 1,553 violations after 23 rounds and 157 s, and the stage
stopped.

Every violation was on M4 at the pins of the second macro pair, at the pin ends of both
macros and in all four of them (u_ram_2, u_ram_3, u_ram_6, u_ram_7)::

    875 Metal Spacing, 209 Lef58SpacingEndOfLine, 206 Lef58EolKeepOut, 153 Short,
    107 Corner Spacing, 3 Cut Spacing
    violation type: Corner Spacing
        srcs: net:_08870_ net:VDD
        bbox = (30.0200, 0.3600) - (30.0370, 0.3840) on Layer M4

Cause
-----

The macro's pins are 24 nm long on M4 and stand 24 nm from its M4 supply bars. The first pair
(x = 0 and 12.906 um) routed clean. The second pair stood at 21.708 and 34.614 um, which the
floorplan had put on the 0.054 um site grid only, so its pins met the M5 and M2 to M4 tracks
at other offsets than the first pair's, and the router's ways into them ran into the supply
bars.

Fix
---

The second pair now starts on the 0.432 um grid common to the sites and the M2 to M5 tracks
(22.032 um), and its second macro stands at the first pair's spacing from it, so both pairs meet
the tracks alike. The region keeps its width of 44.928 um. The next route had no violation
and took 2.5 s.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
router violations              1553        0
detailed route time            157 s       2.5 s
=============================  ==========  ==========
