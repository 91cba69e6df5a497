source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# FILL
# Decaps go first and plain fillers close the rest, in all three flavours, since the filler
# takes each gap's threshold from its neighbours. The channels and strips are filled too.
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING CHECK
drt::check_drc -output_file $results/9_final_drc.rpt
set drc_file [open $results/9_final_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$drc_violations > 0} {
  error "$drc_violations routing violations after fill, see 9_final_drc.rpt"
}

# FINAL VIEWS
# Written before any extraction, which would drop the router's patches from the database.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v

# UTILIZATION
# The plan's figure: the top's cells west of column 0, taps and fill aside, over the rows
# there, which are what the macros and their halos leave of the region.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column_0 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fjc_tile"} {
    set column_0 [expr {min($column_0, [[$inst getBBox] xMin])}]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_max [expr {min([$box xMax], $column_0)}]
  if {$x_max > [$box xMin]} {
    set free_area [expr {$free_area + ($x_max - [$box xMin]) * [$box dy] / double($dbu * $dbu)}]
  }
}
set region_area 0.0
set outside_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $column_0} {
    set region_area [expr {$region_area + $area}]
  } else {
    set outside_area [expr {$outside_area + $area}]
  }
}

# REPORTS
set report [open $results/9_final.txt w]
puts $report [format "cells %d without fill and taps, SLVT %d (%.1f%%), cell area %.1f um2" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {$region_area + $outside_area}]]
puts $report [format "top region: cells %.1f um2 over %.1f um2 of rows, utilization %.1f%%" \
  $region_area $free_area [expr {100.0 * $region_area / $free_area}]]
puts $report [format "channels and edge strips: cells %.1f um2" $outside_area]
puts $report "routing violations after fill $drc_violations"
close $report
