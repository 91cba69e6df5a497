source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/4_scan.odb
read_sdc $::env(SDC_FILE)

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.75

# SCAN CHAINS
# The chains are stitched by location, so they follow the first placement.
source [file dirname [info script]]/../common/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports passes over scan_en, which case analysis holds in the functional mode, so its
# port buffer is put in by hand. test_mode is constant in every mode and needs none.
insert_buffer -net [[[ord::get_db_block] findBTerm scan_en] getNet] -buffer_cell BUFx2_ASAP7_75t_L \
  -buffer_name scan_en_port -net_name scan_en_buffered
# scan_en is constant under case analysis, so its tree is built for slew and load alone.
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $results/5_place.txt w]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cells and taps %.1f um2 over a core of %.1f um2 (%.1f%%)" $area $core_area [expr {100.0 * $area / $core_area}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner, ideal clocks" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/5_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $results/5_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_place_drv.txt

write_db $results/5_place.odb
write_def $results/5_place.def
