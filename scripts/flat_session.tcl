set root [file normalize [file dirname [info script]]/..]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "$root/build/fjc_tile"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$root/build/fjc_top"}]
set insertion_cap [expr {[info exists ::env(INSERTION_CAP)] ? $::env(INSERTION_CAP) : 650}]
set sdc_prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "fjc_top"}]

# INPUTS
# Anything missing ends the run with exit 2, which tells a check that could not run
# from one that failed.
proc abandon {message} {
  puts "FLAT TIMING CANNOT RUN: $message"
  exit 2
}

if {$corner ni {SS FF} || $mode ni {func shift}} {
  abandon "CORNER must be SS or FF and MODE func or shift"
}
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$root/build/flat"}]
set reports $flat_dir/${mode}_[string tolower $corner]
file mkdir $reports

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
set inputs [list {*}$libraries $tile_dir/final.v $top_dir/final.v $tile_dir/final.spef \
  $top_dir/final.spef $root/constraints/${sdc_prefix}_$mode.sdc]
foreach file $inputs {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}

# LIBRARIES AND NETLISTS
# The tile's own netlist replaces its Liberty view, so that every tile flop is timed.
# The table macro has a typical view only, and it is read last because its units differ.
foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design -no_black_boxes fjc_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == fjc_tile" u_tile_*] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  abandon "[llength $tiles] fjc_tile instances found, not 16"
}

# PARASITICS
# The tile's extraction is read once for each instance, into the nets below its pins.
# Reading the top's again later loses the joins at those pins.
read_spef $top_dir/final.spef
foreach tile $tiles {
  read_spef -path $tile $tile_dir/final.spef
}

# Only drivers with a load count. The adders' unused carry outputs and the unused APB
# bits drive nets that extraction leaves out. A name that is not found counts as loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  abandon "[llength $unannotated] loaded drivers have no parasitics, [join [lrange $unannotated 0 4] {, }] among them"
}

# CONSTRAINTS
# The SDC sets the port budgets from the clock's mean arrival, so it comes after the
# parasitics. Its helper names the register nearest the mean, which a drift of the mean far
# below a picosecond among 50,000 registers can change. The budgets count instead from the
# register nearest the mean on arrivals rounded to 0.1 ps, the lowest name among equals, as
# in the hand-off constraints.
set helper /opt/signoff/sdc.tcl
if {![file readable $helper]} {
  abandon "$helper is missing"
}
source $helper
foreach command {::clock_arrival::measure ::clock_arrival::at_vertex at_mean_arrival} {
  if {[info commands $command] eq ""} {
    abandon "the constraints' helper has no $command"
  }
}
proc tenths {seconds} {
  expr {round([sta::time_sta_ui $seconds] * 10)}
}
proc at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return [list -clock $name] }
  set ranked {}
  dict for {pin latency} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {scene time} [dict get $rising $name] {
      set off [expr {max($off, abs([tenths $time] - [tenths [dict get $means $scene]]))}]
    }
    lappend ranked [list $off [get_full_name [$pin instance]] $pin]
  }
  if {![llength $ranked]} { abandon "no register of $name to count its budgets from" }
  lassign [lindex [lsort -integer -index 0 [lsort -ascii -index 1 $ranked]] 0] off register pin
  puts [format "FIGURE %s_%s reference_%s %s" $::mode [string tolower $::corner] $name $register]
  return [list -clock $name -reference_pin $pin]
}
rename source source_file
proc source {args} {
  if {[lindex $args end] eq $::helper} return
  uplevel 1 [list source_file {*}$args]
}
set ::clock_tree_built 1
read_sdc $root/constraints/${sdc_prefix}_$mode.sdc
rename source {}
rename source_file source
set_propagated_clock [all_clocks]

# The timer passes no rising edge through an ICG whose SE is held at 1, which leaves
# every flop behind a gate without a clock in shift. Making SE a don't-care there
# restores the clock, and the gate is open either way.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}
