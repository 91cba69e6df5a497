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
set block [ord::get_db_block]

# CLOCK ARRIVALS
# A tile's flops see the arrival at its clk pin plus the tile's own tree, whose mean and
# latest arrival its views report for each corner.
proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin in $scene"
  }
  list $early $late
}

proc tile_tree {scene} {
  set file [open $::env(TILE_VIEWS)/fjc_tile_clock_$scene.txt]
  set text [read $file]
  close $file
  if {![regexp {mean clock arrival at the flops ([0-9.]+) ps} $text -> mean]
      || ![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} $text -> earliest latest]} {
    error "the tile's clock report for $scene gives no arrivals"
  }
  list $mean $earliest $latest
}

set report [open $results/final_timing$suffix.txt w]
foreach scene $scenes label $labels {
  lassign [tile_tree $label] tile_mean tile_earliest tile_latest
  set tiles {}
  set earliest {}
  set latest {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fjc_tile"} continue
    lassign [arrival [$inst getName]/clk $scene] early late
    lappend tiles [expr {($early + $late) / 2 + $tile_mean}]
    lappend earliest [expr {$early + $tile_earliest}]
    lappend latest [expr {$late + $tile_latest}]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lappend macros [tcl::mathop::+ {*}[arrival [$inst getName]/rclk $scene]]
  }
  set flops {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lassign [arrival [get_full_name $pin] $scene] early late
    lappend flops $early $late
  }
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
  puts $report [format "%s: clk at the top's flops %.1f ps mean, %.1f to %.1f ps" $label \
    [mean_clock_arrival clk $scene] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  puts $report [format "%s: clk at the tiles' flops %.1f to %.1f ps mean by tile, %.1f to %.1f ps in all" $label \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
  puts $report [format "%s: clk at the macros' rclk %.1f to %.1f ps" $label \
    [expr {[tcl::mathfunc::min {*}$macros] / 2}] [expr {[tcl::mathfunc::max {*}$macros] / 2}]]
}
close $report

# REPORTS
foreach scene $scenes {
  report_clock_latency -scenes $scene -digits 1 >> $results/final_clock$suffix.txt
}
report_clock_skew -digits 1 >> $results/final_clock$suffix.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/final_paths$suffix.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/final_paths$suffix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_drv$suffix.txt
