set root [file normalize [file dirname [info script]]/..]

# INPUTS
# Anything missing ends the run with exit 2, and a layout without the flag register with exit 1.
proc abandon {message} {
  puts "SAT FLAG TIMING CANNOT RUN: $message"
  exit 2
}

foreach name {RESULTS_DIR CORNER OUT TILE_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    abandon "$name is not set"
  }
}
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  abandon "CORNER must be SS or FF"
}
set tag [file tail $results]_[string tolower $corner]
set constraints $root/constraints/fjc_top_func.sdc
foreach file [list $results/final.odb $results/final.spef $constraints] {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}
file mkdir $::env(OUT)

# LAYOUT
# The top's own libraries and the tile's views of this corner, as the layout was timed.
source $root/flow/top/setup.tcl
read_db $results/final.odb

# SATURATION FLAG
# Formation's saturation register, which STATUS.SAT_SEEN takes its events from.
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set flags {}
foreach cell [get_cells -quiet {u_formation.saturation*}] {
  if {[get_full_name $cell] in $registers} {
    lappend flags $cell
  }
}
if {![llength $flags]} {
  puts "FAILED: no saturation flag register (u_formation.saturation*) in $results/final.odb"
  puts "SAT FLAG TIMING $tag: FAIL"
  exit 1
}

# PARASITICS AND CONSTRAINTS
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# WORST PATHS INTO D
# Setup is read at SS and hold at FF.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set text ""
set failed 0
foreach flag $flags {
  set pin [get_pins -of_objects $flag -filter "name == D"]
  set name [get_full_name $pin]
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {![llength $ends]} {
    puts "FAILED: no $kind path into $name"
    set failed 1
    continue
  }
  set line [format "FIGURE %s %s %s_slack %.1f ps" $tag $name $kind [get_property [lindex $ends 0] slack]]
  puts $line
  with_output_to_variable path { report_checks -path_delay $delay -to $pin -fields {slew cap fanout} -digits 1 }
  append text $line\n$path\n
}

if {$failed} {
  puts "SAT FLAG TIMING $tag: FAIL"
  exit 1
}
# The figures are written only on a pass, so that make never takes a failed run as done.
set report [open $::env(OUT)/$tag.txt w]
puts -nonewline $report $text
close $report
puts "SAT FLAG TIMING $tag: PASS"
exit 0
