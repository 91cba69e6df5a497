source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/7_global_route.odb
read_guides $results/7_global_route.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results/8_route_drc.rpt \
  -verbose 1
set drc_file [open $results/8_route_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file

# ANTENNAS
# Nothing can be repaired, since the kit defines no antenna rules and no diode cell. The check
# is kept so that a kit with rules stops here.
set antenna_violations [check_antennas -report_file $results/8_route_antenna.rpt]

# REPORTS
set report [open $results/8_route.txt w]
puts $report "routing violations $drc_violations, antenna violations $antenna_violations"
close $report
if {$drc_violations > 0 || $antenna_violations > 0} {
  write_db $results/8_route_failed.odb
  error "$drc_violations routing and $antenna_violations antenna violations, database in 8_route_failed.odb"
}

write_db $results/8_route.odb
