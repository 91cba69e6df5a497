top-r02: first full build of the top, and its timing in sign-off
================================================================

The whole top flow, synthesis to GDS and picture, ran in 46 s. The final timing, on the
extraction that sign-off uses, met setup and hold at both corners::

    ss: setup WNS 18.3 ps, TNS 0.0 ps, hold WNS 16.5 ps
    ss: clk at the top's flops 391.7 ps mean, at the tiles' flops 395.6 to 399.0 ps by tile
    ff: setup WNS 119.9 ps, TNS 0.0 ps, hold WNS 5.1 ps

A sign-off run of the timing, constraint and clock checks alone then failed on one endpoint::

    fail hold/shift/SS: -0.010526 ns (at least 0), scan_en to strobe$_SDFF_PP0_/SE
    fail hold/shift/FF: -0.013373 ns

and the first whole run stopped in every check that reads the netlist::

    ERROR rtl  yosys exited with 1: final.v:33834: ERROR: Cannot add cell `\clk_balance_1'
               because a signal with the same name was already created
    FAIL  parasitics  21 of 20630 loaded nets have no or partial parasitics: clk_balance_1, ...

Causes and fixes
----------------

- The hold repair on the shift paths lifts the case analysis from scan_en, but the functional
  constraints give scan_en no budget, so its paths were still unconstrained and nothing was
  repaired. The stages now give scan_en the shift mode's earliest arrival (0 from the mean
  clock arrival) while they repair. The clock tree stage then padded 473 scan enables.
- The hand-placed clock buffers drove nets of their own names. A netlist cannot hold a wire and
  a cell of one name, and the parasitics of the 21 nets were lost the same way. The nets now
  take the buffer's name with ``_out`` behind it.

The run that stopped was ended by hand, and its figures were not recorded.
