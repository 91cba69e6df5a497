set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5

# LAYERS
# M1 holds only the cells' pins and rails, and M8 and M9 carry the supplies. The tiles are
# closed from M1 to M6, so every wire over them runs on M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $results/7_global_route_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
# Tile 0's wrap registers load straight from its adc_data pins, whose port budget leaves no
# hold time outside the block. Flat timing of top-r05 read 10.0 ps of hold there (shift mode,
# FF), the least of any class of path across the tile boundary, so hold repair gives the paths
# into tile 0 a further 12 ps, as hold uncertainty at that tile's clock pin. It holds for the
# repair only; sign-off's constraints are unchanged.
# Hold repair keeps 12 ps of setup slack in hand. Without it, the first build with the margin
# above gave the dly_word paths a third hold buffer and 9.7 ps of setup at SS, which flat
# timing read as 2.4 ps, since its budgets count from a reference pin about 7 ps later.
# The long-table derivative gives every tile's pins that margin, as in the clock tree stage.
set hold_tiles [get_pins u_tile_00/clk]
if {[info exists ::env(TILE_HOLD_MARGIN)] && $::env(TILE_HOLD_MARGIN) eq "every"} {
  set hold_tiles [get_pins u_tile_*/clk]
}
set_clock_uncertainty -hold 20 $hold_tiles
repair_timing -hold -hold_margin 6 -setup_margin 12

# As in the clock tree stage, hold on the shift paths is repaired with scan_en left free
# and given the shift mode's earliest arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin 6 -setup_margin 12
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $hold_tiles
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# REPORTS
set report [open $results/7_global_route.txt w]
foreach scene {ss ff} {
  puts $report [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" \
    $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $report [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/7_global_route_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/7_global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_global_route_drv.txt

write_db $results/7_global_route.odb
write_guides $results/7_global_route.guide
