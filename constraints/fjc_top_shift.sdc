# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table macro has a typical view only, so its own delays carry 10 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Test mode holds the clock gates open and takes the resets past their
# synchronizers. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ADC bus
set adc_ports [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_outside -max 270 $adc_ports
set_input_delay {*}$core_outside -min 0 $adc_ports

# Delay word and strobe
set delay_ports [get_ports {dly_valid dly_word[*] dly_sync}]
set_input_delay {*}$core_outside -max 370 $delay_ports
set_input_delay {*}$core_outside -min 0 $delay_ports

# Output bus
set output_ports [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -max 305 $output_ports
set_output_delay {*}$core_outside -min 0 $output_ports

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# The tester drives and samples the chains at 100 MHz, and 30 % of the shift
# period is left to the pads and wires outside the block. Chain 12 runs
# through the APB registers and is timed against their clock.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[12]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[12]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[12]}]

# RESETS
# rst_n is asserted asynchronously. In test mode it drives the core registers
# directly, and it must reach all of them within one functional core period.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold or removal requirement against clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously. It must reach the APB registers, and
# apb_pready through the synchronizer's clear, within one APB period, which
# leaves the APB master the output budget of apb_pready.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold or removal requirement against pclk.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The chains never cross between the clocks, and capture pulses clk and pclk
# one at a time (Plumbago-FJC integration, section Clocks), so the register
# crossings keep the functional bound of one core period.
set_max_delay 677.9 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# The same bound for the status levels and acknowledges into the APB domain.
set_max_delay 677.9 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# Capture pulses clk and pclk one at a time, never together (Plumbago-FJC
# integration, section Clocks), so a crossing has no hold requirement.
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
# Capture pulses clk and pclk one at a time, never together (Plumbago-FJC
# integration, section Clocks), so a crossing has no hold requirement.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
