# 1.6 GHZ GRADE
# The tile's constraints of the 1.475 GHz grade with the core period at 625 ps. The budgets of
# the tile's ports are derived again for that period (plan, section 1.6 GHz grade), and every
# bound of one core period follows the period.
# CLOCKS
create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test enable of every clock gate is low.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbour exchange and delay-bus hop
set_input_delay {*}$outside -max 249 [get_ports {xw_in[*] xe_in[*] xn_in[*] xs_in[*] dly_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xw_in[*] xe_in[*] xn_in[*] xs_in[*] dly_in[*]}]
set_output_delay {*}$outside -max 368 [get_ports {xw_out[*] xe_out[*] xn_out[*] xs_out[*] dly_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xw_out[*] xe_out[*] xn_out[*] xs_out[*] dly_out[*]}]

# ADC samples and results
set_input_delay {*}$outside -max 394 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*]}]
set_output_delay {*}$outside -max 427 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# Feedthrough
# The feedthrough carries ADC samples in a south tile and results in a north tile, so it has
# no single clocked budget. It gets the tile's share of both paths as a plain delay bound.
set_max_delay 100 -from [get_ports {ft_in[*]}] -to [get_ports {ft_out[*]}]

# Broadcasts
set_input_delay {*}$outside -max 369 [get_ports {rst_n blk_valid scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n blk_valid scan_en test_mode}]

# Position strap
# tile_index is tied at the top and never changes while the clock runs. Its paths keep a bound
# of one functional period, so that the strap is settled one cycle after power-up, and no hold check.
set_max_delay 625 -ignore_clock_latency -from [get_ports {tile_index[*]}]
set_false_path -hold -from [get_ports {tile_index[*]}]

# Scan chain
set_input_delay {*}$outside -max 424 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 193 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
