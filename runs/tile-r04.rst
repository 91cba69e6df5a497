tile-r04: tile signed off
=========================

The fixes of tile-r03 were taken from the placement stage on: the scan_en port buffer, the hold
repair with scan_en free, and the M5 pairs every 2.7 um, which moved the floorplan's pin plan
as well. The tree came out longer on estimated wires (167 ps mean at the slow corner, against
144 ps), and the repairs put 951 cells in SLVT, 6.5% of the tile. The parasitics of the final
layout now come from the same extraction as sign-off's, and the final timing report agrees with
sign-off to the tenth of a picosecond::

    ss: setup WNS 18.8 ps, TNS 0.0 ps, hold WNS 25.3 ps, mean clock arrival at the flops 162.5 ps
    ff: setup WNS 67.4 ps, TNS 0.0 ps, hold WNS 7.9 ps, mean clock arrival at the flops 99.5 ps

The whole sign-off run, with its figures recorded in runs/signoff.csv, passed::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 21 (all): rtl/fjc_tile.sv:55: rst_n stuck at 1 in 'if (!rst_n) begin',
                  in the logic of valid_g2
    SIGNOFF PASS fjc_tile: 26 passed

A later stream of the same DEF gave a GDS with another checksum, because the stream carried
its date in the header, and a level above checks that the tile's sign-off ran on the GDS that
it uses. The stream is now written without dates, two streams of one DEF were seen to be equal,
and the whole run was repeated on that GDS with the same verdict and figures.

The testbench run that failed in tile-r03 (apb_reset) passed here after the testbench was
changed. The layout did not take part in that.

==========================================  ==========  ==========
figure                                      tile-r03    tile-r04
==========================================  ==========  ==========
setup WNS, slow corner                      14.7 ps     18.8 ps
hold WNS, every mode and corner             -32.0 ps    7.9 ps
static drop, VDD / VSS                      0.70 %      0.32 %
mean clock arrival, slow / fast corner      138 ps      163 / 100 ps
clock slew at the flops, typical corner     27.4 ps     27.6 ps
power, workload                             16.8 mW     17.6 mW
cell area                                   2287.1 um2  2320.2 um2
verdict                                     FAIL        PASS
==========================================  ==========  ==========

Left unchecked by this run: the scan shift simulation through the chains, the flat timing
across tiles, and the top's use of the new views.
