set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/5_place.odb
read_sdc $::env(SDC_FILE)

# CLOCK WIRES
# The platform's clock estimate (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
# The top balances its tree to these flops, so the tile's own tree is kept short: LVT buffers
# from the clk pin at mid height on the west edge. Skew is bounded because every port budget
# counts from the mean arrival, and port registers must stay within 30 ps of it. Only strong
# buffers are offered, because with BUFx4 to BUFx12f the tree reached 200 ps at the slow corner.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 20

# CONSTRAINTS BEHIND THE TREE
# The port budgets move from the ideal clock to the mean arrival at the flops.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Hold keeps 6 ps in hand at both corners, which flat timing across the tile boundary eats.
repair_timing -setup
repair_timing -hold -hold_margin 6

# The shift mode times scan_en into every scan flop's SE pin, and this session's timer drops
# the gated flops once test_mode holds their clock gates open. Its hold is repaired here
# instead, with scan_en left free in the functional constraints, whose hold checks are the same.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report [open $results/6_cts.txt w]
foreach scene {ss ff} {
  puts $report [format "%s: mean clock arrival at the flops %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $scene [mean_clock_arrival clk $scene] [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $report [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
close $report
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 >> $results/6_cts_clock.txt
}
report_clock_skew -digits 1 >> $results/6_cts_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/6_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/6_cts_paths.txt

write_db $results/6_cts.odb
