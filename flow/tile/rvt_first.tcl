source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $::env(POWER_START)

# RVT FIRST
# Every cell but the clock gates becomes RVT before the tree is built. The repair after the
# tree then brings back LVT or SLVT only where setup needs it.
set swapped 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} continue
  if {[regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    replace_cell $inst [get_lib_cells ${base}_ASAP7_75t_R]
    incr swapped
  }
}
set report [open $results/5_place.txt w]
puts $report "cells made RVT before the tree: $swapped"
close $report

write_db $results/5_place.odb
