# A level of the 1.6 GHz grade times each corner in a session of its own, since a session of
# both mixes the corners' clock latencies and drops the fast arcs that have no slow twin. Its
# reports then carry the corner's name.
if {[info exists ::env(SINGLE_CORNER_TIMING)]} {
  set scenes {default}
  set labels [list [string tolower $::env(CORNER)]]
  set suffix _[string tolower $::env(CORNER)]
} else {
  set corners {SS FF}
  set scenes {ss ff}
  set labels {ss ff}
  set suffix ""
}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach scene $scenes {
  if {$scene eq "default"} {
    read_spef $results/final.spef
  } else {
    read_spef -corner $scene $results/final.spef
  }
}

# COUNTS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# REPORTS
set report [open $results/final_timing$suffix.txt w]
puts $report [format "cells %d without fill and taps, SLVT %d (%.1f%%), cell area %.1f um2 (%.1f%% of the core)" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
foreach scene $scenes label $labels {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, mean clock arrival at the flops %.1f ps" \
    $label [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [mean_clock_arrival clk $scene]]
}
close $report
foreach scene $scenes {
  report_clock_latency -scenes $scene -digits 1 >> $results/final_clock$suffix.txt
}
report_clock_skew -digits 1 >> $results/final_clock$suffix.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/final_paths$suffix.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/final_paths$suffix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_drv$suffix.txt
