boundary-r01: timing across the tile boundaries, class by class
================================================================

The statement of work names the timing across the tile boundaries as the block's main risk.
This record reads it from flat timing (``scripts/flat_timing.tcl``, ``make flat``): both
levels' final netlists in one OpenSTA session, each tile's SPEF read into its instance, the
top's functional and shift constraints, one session for each mode and corner (func SS, func
FF, shift SS, shift FF). Each class is the worst path through a set of tile pins, named in the
script's section Boundary classes. The table below is generated from those runs by
``scripts/boundary_table.py`` (``make boundary-table``); ``make own`` writes it again and
fails if it differs.

Layouts: tile of tile-r05, top of top-r06 (layout commit 90b4f05). The same classes were first
read on top-r05, which led to the change in top-r06 below.

What the first reading found (top-r05)
--------------------------------------

On top-r05 every class passed, and one came within 10 ps of failing: the **wrap register of
tile 0**, hold at FF, 11.7 ps in the functional mode and 10.0 ps in shift mode. The path runs
from an ``adc_data`` port through the top's port buffer and tile 0's input buffer to the
``xn_out`` register that carries the next block's first two samples to tile 15 (the plan of
record, Neighbour exchange). What limits it:

- the port's minimum input delay is 0 ps from the mean clock arrival (specification, port
  budgets), so the data may change as early as the reference register is clocked;
- tile 0's wrap registers are clocked about 37 ps after that reference at FF (268.4 against
  231.1 ps), on a late leaf of the tile's tree;
- the top's hold repair aimed at 6 ps, and stopped at 10.9 ps on these paths in the top's own
  timing.

The cause is the repair's aim, so it was fixed there, with no RTL change: the top's hold
repair (clock tree and global route stages) now runs with 20 ps of hold uncertainty at
``u_tile_00/clk`` in place of 8, so paths into tile 0 are padded 12 ps further. Sign-off's
constraints are unchanged. The first build with that change gave the ``dly_word`` paths a
third hold buffer and left 9.7 ps of setup at SS (2.4 ps flat, where the budgets count from a
reference register about 7 ps later), so hold repair now also keeps 12 ps of setup in hand.
That build is top-r06: the wrap registers read 23.6 ps (functional) and 21.8 ps (shift) of hold
at FF, and the worst setup of the top is 16.0 ps at SS in its own timing (8.7 ps flat).

The next step, had the repair's aim not served, would have been a delay cell on each of the 32
``adc_data`` nets into tile 0 by an ECO on the routed top, which the ports' setup (70.8 ps at SS
after this change) allows.

Tightest classes now (top-r06)
------------------------------

- Setup at SS: the core reset broadcast (``rst_n`` from the top's synchronizer to every tile,
  64.7 ps), the wrap register of tile 0 (70.8 ps) and the ADC feedthrough into a north tile
  (74.0 ps). All three run from the top across a tile into a register near the tile's far
  edge, on the longest wires of the block.
- Hold at FF: the delay-bus hop into column 0 (46.6 ps) and the broadcasts (56.8 ps) aside, the
  wrap register of tile 0 (21.8 ps in shift, 23.6 ps functional) and the ADC feedthrough into a
  north tile (23.9 ps in shift, 25.7 ps functional) are the tightest classes across a tile
  edge. Both start at ports whose minimum budget is 0 ps.
- The tightest of all classes is the table macro's write port, 12.5 ps of hold at FF from the
  APB ports (``apb_pwdata``) to the macro's ``wdata_in``. It lies inside the top and crosses no
  tile edge; it is read below against the macro view's uncertainty.
- No class is within 10 ps of failing.

The exchange between tiles, the vertical ends and the delay-bus hops keep over 180 ps of
setup and 46 ps of hold at every corner. In the clock columns of the table, setup reads the
launch late and the capture early (5 % derates each way), so at SS the launching register's
clock reads about 60 ps after the capturing one's (417 against 356 ps); in hold at FF the
capture reads 30 to 40 ps after the launch, which the hold margins above already include.

``test_mode`` is held by case analysis in both modes, so no path from it is timed; the run
fails if one is found. ``rst_n`` has no hold check in shift mode, where the constraints take it
from the port past the synchronizer with a path-delay bound and no hold requirement.

Paths through the table macros
------------------------------

The eight table macros have a typical view only. The constraints derate its cell delays by
10 % (0.90 early, 1.10 late), and the macro's setup and hold checks (50 ps each) are not
derated. The table below measures whether the slack covers the rest of the view's uncertainty,
taking the kit's own flop (DFFHQNx1, RVT) as the measure of how far a corner moves a delay
from typical: its clock to output is 1.483 times the typical value at SS and 0.714 times at FF.
At that factor the macro's 218 ps read delay would be 83.5 ps later at SS than the derated view
gives, and 40.5 ps earlier at FF; its 50 ps checks would grow by 24.2 ps at SS. A hold check
keeps at least 10 % of its value (5 ps) at FF, where a fast corner need not shorten it.

Every path through the macros keeps more slack than that allowance, at both corners: the read
data into the table registers 314.2 ps of setup at SS against 83.5 and 181.8 ps of hold at FF
against 40.5; the read port 160.2 ps of setup at SS against 24.2 and 22.5 ps of hold at FF
against 5.0; the write port 12.5 ps of hold at FF against 5.0 and 74.3 ps at SS against 24.2, and the
read port 110.5 ps of hold at SS against 24.2.
So no hold margin was added at the macro pins. The factor is an estimate, since the macro has
no slow or fast view to measure; the allowances rest on it.

The top's worst hold, 6.5 ps at FF (6.4 ps on top-r05), is not on a macro path: it is a scan
link between two table registers (``u_table.jitter[190]`` to ``u_table.jitter[184]``, QN to
SI), on the kit's own views, and sign-off and flat timing read it alike.

.. include:: boundary_table.rst
