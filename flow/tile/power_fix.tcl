set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/9_power.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach scene {ss ff} {
  read_spef -corner $scene $results/9_power.spef
}
source $results/9_power_start.tcl
lassign $start_margins start_setup start_hold_ss start_hold_ff start_slews start_caps
source [file dirname [info script]]/power_kept.tcl

proc margins {} {
  return [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set routed [margins]

# The release holds setup at the slow corner and hold at the fast one. Hold at the slow
# corner, far from binding, only may not fall below what the routing left.
set floor_hold_ss [expr {min($start_hold_ss, [lindex $routed 1])}]

# SETUP ON EXTRACTED WIRES
# Rerouting and new neighbours change the wires of paths that the recovery did not touch. A
# path that ends below the start's worst setup gets faster thresholds, cell by cell from the
# slowest stage, which changes no footprint and so no wire. A swap that costs hold is undone.
proc faster {master} {
  if {[regexp {^(.+)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}
set swaps {}
set tried {}
while {[sta::worst_slack -max -scene ss] < $start_setup} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack]
  set path [lindex [lsort -real -index 1 [lmap p $paths {list $p [get_property $p slack]}]] 0 0]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend stages [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set done 0
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    set inst [lindex $stage 0]
    set name [get_full_name $inst]
    if {[dict exists $kept $name] || [dict exists $tried $name]} continue
    set old [get_property $inst ref_name]
    set new [faster $old]
    if {$new eq "" || [get_lib_cells -quiet $new] eq ""} continue
    dict set tried $name 1
    replace_cell $inst [get_lib_cells $new]
    lassign [margins] setup hold_ss hold_ff slews caps
    if {$hold_ss < $floor_hold_ss || $hold_ff < $start_hold_ff || $slews > $start_slews || $caps > $start_caps} {
      replace_cell $inst [get_lib_cells $old]
      continue
    }
    lappend swaps $name $old $new
    set done 1
    break
  }
  if {!$done} {
    error [format "no cell left to speed up a path with %.2f ps of setup" [get_property $path slack]]
  }
}

# RESULT CHECK
# Setup at SS and hold at FF must be at least the start's, with the extracted wires of the
# routed tile.
set final [margins]
set report [open $results/9_final.txt w]
puts $report [format "start: setup WNS ss %.2f ps, hold WNS ss %.2f ps, ff %.2f ps" $start_setup $start_hold_ss $start_hold_ff]
puts $report [format "routed: setup WNS ss %.2f ps, hold WNS ss %.2f ps, ff %.2f ps" {*}[lrange $routed 0 2]]
puts $report "faster thresholds: [expr {[llength $swaps] / 3}]"
foreach {name old new} $swaps {
  puts $report "  $name $old $new"
}
puts $report [format "final: setup WNS ss %.2f ps, hold WNS ss %.2f ps, ff %.2f ps" {*}[lrange $final 0 2]]
close $report
lassign $final setup hold_ss hold_ff slews caps
if {$setup < $start_setup || $hold_ss < $floor_hold_ss || $hold_ff < $start_hold_ff || $slews > $start_slews \
  || $caps > $start_caps} {
  error "the routed tile gives away margin, see 9_final.txt"
}

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v
