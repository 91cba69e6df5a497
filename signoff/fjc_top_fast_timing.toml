# MODES
[[mode]]
name = "func"
sdc = ["constraints/fjc_top_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjc_top_fast_shift.sdc"]

# PORTS
# Every port is driven by a BUFx4 and loaded by 3 fF outside the block, as at
# the tile.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Shift mode keeps the functional budgets of the data ports.
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.249]

[[timing.port]]
name = ["dly_*"]
modes = ["shift"]
input_ns = [0.0, 0.342]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
