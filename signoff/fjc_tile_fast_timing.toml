# MODES
[[mode]]
name = "func"
sdc = ["constraints/fjc_tile_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjc_tile_fast_shift.sdc"]

# PORT BUDGETS AT 625 PS
# Each budget counts from the mean clock arrival at the tile's registers. A tile-to-tile path
# is one cycle, so an input budget and the output budget of its partner add up to the period,
# less the uncertainty, plus up to 12 ps for a channel of 5 to 7 um: 617 ps at this grade. The
# same budgets hold in shift mode, where the period is longer.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# The neighbour's exchange register or delay-hop register, its output buffer and the channel.
# The 1.475 GHz split of the pair is kept in proportion. Release 1.1's tile at 625 ps keeps
# 65.8 ps on these inputs and 53.5 ps on the outputs below.
[[timing.port]]
name = ["xw_in*", "xe_in*", "xn_in*", "xs_in*", "dly_in*"]
input_ns = [0.0, 0.249]

# The channel, the neighbour's input buffer, its 4:1 edge select and the setup of its C
# register, or its delay-hop register.
[[timing.port]]
name = ["xw_out*", "xe_out*", "xn_out*", "xs_out*", "dly_out*"]
output_ns = [0.0, 0.368]

# The top's 249 ps ADC budget, its port buffer and wire (40 ps), and in a north tile the south
# tile's feedthrough (100 ps) and a channel. Release 1.1's tile keeps 10.4 ps at 625 ps.
[[timing.port]]
name = ["adc_data*"]
input_ns = [0.0, 0.394]

# In a south tile, a channel, the north tile's feedthrough (100 ps), the top's port buffer and
# wire (40 ps) and the top's 282 ps output budget. Release 1.1's tile keeps 33.1 ps.
[[timing.port]]
name = ["out_data*", "out_valid"]
output_ns = [0.0, 0.427]

# The top's registers drive these over buffered nets to all sixteen tiles. scan_en and
# test_mode are not registered, and both modes hold them by case analysis. The 1.475 GHz budget
# is kept in proportion to the period, and release 1.1's tile keeps 30.2 ps.
[[timing.port]]
name = ["rst_n", "blk_valid", "scan_en", "test_mode"]
input_ns = [0.0, 0.369]

# The previous tile's lockup latch launches on the falling edge, 312.5 ps after the rising one
# at this grade, and its output reaches the pin about 413 ps after the mean arrival, so the
# output keeps 193 ps and the input 424 ps. Release 1.1's tile at 625 ps had 18.5 ps on the
# input and 18.8 ps on the output with this split.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.193]
