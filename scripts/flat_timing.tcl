set root [file normalize [file dirname [info script]]/..]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "$root/build/fjc_tile"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$root/build/fjc_top"}]
set insertion_cap [expr {[info exists ::env(INSERTION_CAP)] ? $::env(INSERTION_CAP) : 650}]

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
set reports $root/build/flat/${mode}_[string tolower $corner]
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
  $top_dir/final.spef $root/constraints/fjc_top_$mode.sdc]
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
# parasitics.
set ::clock_tree_built 1
read_sdc $root/constraints/fjc_top_$mode.sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through an ICG whose SE is held at 1, which leaves
# every flop behind a gate without a clock in shift. Making SE a don't-care there
# restores the clock, and the gate is open either way.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

set failures {}
proc figure {name value {unit ps}} {
  if {$unit eq "ps"} {
    set value [format %.1f $value]
  }
  puts "FIGURE ${::mode}_[string tolower $::corner] $name $value $unit"
}

# WHOLE DESIGN
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
figure setup_slack $setup_slack ps
figure hold_slack $hold_slack ps
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend failures "negative slack over all endpoints"
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/paths.txt

# NAMED PATHS
# Each group is the worst path through the listed hierarchical pins. The wrap is named
# by the sender's pins alone, because a second -through on the partner's pins found no
# path where both sit on one net. Tile 0's north and tile 15's south exchange pins face
# only each other. A group without a constrained path fails, since it was not checked.
set named [dict create \
  south_output [list -through [get_pins u_tile_*/ft_out*] -to [get_ports out_data*]] \
  delay_bus [list -through [get_pins {u_tile_00/dly_in* u_tile_15/dly_in*}]] \
  blk_valid [list -through [get_pins u_tile_*/blk_valid]] \
  tile_reset [list -through [get_pins u_tile_*/rst_n]] \
  exchange_east [list -through [get_pins u_tile_*/xe_out*]] \
  exchange_west [list -through [get_pins u_tile_*/xw_out*]] \
  wrap_0_to_15 [list -through [get_pins u_tile_00/xn_out*]] \
  wrap_15_to_0 [list -through [get_pins u_tile_15/xs_out*]]]

# In shift, test mode takes rst_n from the port straight to the tiles, and the SDC
# removes the hold check from that port.
set unchecked [expr {$mode eq "shift" ? "tile_reset_hold" : ""}]

dict for {name through} $named {
  file delete $reports/named_$name.txt
  foreach {delay kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay {*}$through -group_path_count 1]
    if {![llength $ends] && "${name}_$kind" in $unchecked} {
      figure ${name}_$kind none "(no check in $mode)"
      continue
    }
    if {![llength $ends]} {
      lappend failures "no $kind path for $name"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    figure ${name}_$kind $slack ps
    if {$slack < 0} {
      lappend failures "$name $kind slack $slack ps"
    }
    report_checks -path_delay $delay {*}$through -fields {slew cap fanout} -digits 1 >> $reports/named_$name.txt
  }
}

# CLOCK INSERTION
# Every flop, latch and macro clock pin of each clock, grouped into the top and the
# tiles.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {}
  foreach {-> early late} [regexp -all -inline "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    lappend times $early $late
  }
  return $times
}

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
foreach {clock macro_pin} {clk rclk pclk wclk} {
  set insertion [dict create]
  set unclocked {}
  set pins [concat [all_registers -clock $clock -clock_pins] [get_pins -of_objects $macros -filter "name == $macro_pin"]]
  foreach pin $pins {
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
    set times [arrival $pin $clock]
    if {![llength $times]} {
      lappend unclocked $name
      continue
    }
    dict lappend insertion $group {*}$times
  }
  figure ${clock}_clock_pins [llength $pins] pins
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock pins without an arrival of $clock, [lindex $unclocked 0] among them"
  }
  if {![dict size $insertion]} {
    lappend failures "no clock pins of $clock"
    continue
  }
  dict for {group times} $insertion {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    figure ${clock}_insertion_${group}_min $earliest ps
    figure ${clock}_insertion_${group}_max $latest ps
    if {$latest > $insertion_cap} {
      lappend failures "$clock insertion in $group $latest ps over $insertion_cap ps"
    }
  }
}
report_clock_latency -digits 1 > $reports/clock_latency.txt

# RESULT
foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING $mode $corner: FAIL"
  exit 1
}
puts "FLAT TIMING $mode $corner: PASS"
exit 0
