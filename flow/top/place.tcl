source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/4_scan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# TOP REGION
# Everything from column 0 eastwards is blocked while the top's own cells are
# placed. The channels and edge strips are opened afterwards, for port
# buffers, repeaters and ties alone.
set die [$block getDieArea]
set column_0 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fjc_tile"} {
    set column_0 [expr {min($column_0, [[$inst getBBox] xMin])}]
  }
}
set array_blockage [odb::dbBlockage_create $block $column_0 [$die yMin] [$die xMax] [$die yMax]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65
odb::dbBlockage_destroy $array_blockage
write_db $results/5_place_global.odb

# SCAN CHAINS
source [file dirname [info script]]/../common/scan_stitch.tcl

# TIES, PORT BUFFERS AND REPAIR
# Each tied tile pin gets a tie cell of its own beside it. Ports get LVT
# buffers, which on the ADC and output buses stand in the edge strips.
# buffer_ports passes over the test inputs, which are constant in this mode,
# so they get their buffers one by one.
repair_tie_fanout -separation 0.5
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
# scan_en and test_mode are constant under case analysis, so their trees are built for slew and load alone.
repair_design -case_ports
detailed_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement

# Top utilization: the top's cells west of column 0 over the rows there, which
# are what the macros and their halos leave of the region.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_max [expr {min([$box xMax], $column_0)}]
  if {$x_max > [$box xMin]} {
    set free_area [expr {$free_area + [microns [expr {$x_max - [$box xMin]}]] * [microns [$box dy]]}]
  }
}

set region_cells 0
set region_area 0.0
set region_taps 0.0
set outside_cells 0
set outside_area 0.0
set outside_taps 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $column_0} {
    if {[$master getType] eq "CORE_WELLTAP"} {
      set region_taps [expr {$region_taps + $area}]
    } else {
      incr region_cells
      set region_area [expr {$region_area + $area}]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr outside_taps
  } else {
    incr outside_cells
    set outside_area [expr {$outside_area + $area}]
  }
}

set report [open $results/5_place.txt w]
puts $report [format "top region %.3f um wide, free area %.1f um2 after macros and halos" \
  [microns [expr {$column_0 - [$die xMin]}]] $free_area]
puts $report [format "region cells %d, %.1f um2, utilization %.1f%% (%.1f%% with %.1f um2 of taps)" \
  $region_cells $region_area [expr {100 * $region_area / $free_area}] \
  [expr {100 * ($region_area + $region_taps) / $free_area}] $region_taps]
puts $report [format "cells in strips and channels %d, %.1f um2, and %d taps" $outside_cells $outside_area $outside_taps]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner, ideal clocks" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/5_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $results/5_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_place_drv.txt

write_db $results/5_place.odb
write_def $results/5_place.def
