# Stand-alone hand-off constraints, in OpenSTA, one session a level, mode, corner and step.
#
#   STEP=write  reads the level's final netlist, parasitics and the Liberty of the corner with
#               the project's constraints, whose port budgets count from the clock's mean
#               arrival through a helper, and writes them out as plain SDC (write_sdc), with
#               every budget resolved to a reference register. It also writes the worst slacks
#               of this session, which is the layout's own final timing of that corner and
#               mode, to reference.txt. Both files are written under a temporary name and
#               renamed only when the step passes, so a failed write leaves neither behind.
#               In shift, a top's file states the capture protocol in a comment directly above
#               each hold false path between clk and pclk.
#   STEP=check  reads the hand-off set alone (netlist, parasitics, Liberty of the corner and
#               the written SDC) into a fresh session, and fails on a constraint that finds
#               no object, on an unconstrained endpoint, or on a worst slack that differs by
#               more than 1 ps from reference.txt, and in a top's shift set on a hold false
#               path between the clocks without the capture protocol above it.
#
# The run ends with exit 0 on a pass, 1 on a failure and 2 where it could not run.
set root [file normalize [file dirname [info script]]/..]
foreach name {LEVEL MODE CORNER STEP OUT} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF SDC CANNOT RUN: $name is not set"
    exit 2
  }
  set [string tolower $name] $::env($name)
}
set tolerance 1.0
proc abandon {message} {
  puts "HANDOFF SDC CANNOT RUN: $message"
  exit 2
}
if {$level ni {fjc_tile fjc_top fjc_top_eco fjc_tile_lp fjc_top_lp fjc_tile_fast fjc_top_fast fjc_top_long} || $mode ni {func shift} || $corner ni {SS FF} || $step ni {write check}} {
  abandon "LEVEL, MODE, CORNER or STEP out of range"
}
# The ECO of the top and the long-table derivative are the top's design in build folders of
# their own. A level of the 1.6 GHz grade has constraints of its own.
set design [regsub {_(eco|lp|fast|long)$} $level {}]
set constraint_set [expr {[string match *_fast $level] ? "${design}_fast" : $design}]
set tag ${level}_${mode}_[string tolower $corner]
set sdc_out $out/$tag.sdc
set reference_file $out/$tag.reference.txt
file mkdir $out

# OUTPUTS OF THE WRITE
# A set from an earlier write is removed first, so that a write that fails or cannot run never
# leaves an SDC that looks like a hand-off file.
if {$step eq "write"} {
  set sdc_partial $sdc_out.partial
  set reference_partial $reference_file.partial
  file delete $sdc_out $reference_file $sdc_partial $reference_partial
}

# INPUTS
# The tile's netlist, parasitics and views come from its own build folder, and the top
# reads the tile through the tile's Liberty view of the same corner, as an integrator does.
set build $root/build/$level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
if {$design eq "fjc_top"} {
  set tile [dict get {fjc_top fjc_tile fjc_top_eco fjc_tile fjc_top_lp fjc_tile_lp fjc_top_fast fjc_tile_fast fjc_top_long fjc_tile} $level]
  lappend libraries $root/build/$tile/views/fjc_tile_[string tolower $corner].lib
  lappend libraries $lib_dir/fakeregfile_128x64.lib
}
set netlist $build/final.v
set parasitics $build/final.spef
set constraints [expr {$step eq "write" ? "$root/constraints/${constraint_set}_$mode.sdc" : $sdc_out}]
foreach file [list {*}$libraries $netlist $parasitics $constraints] {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}

# SESSION
# Every message of the session is kept, so that the check can look for objects that a
# constraint did not find.
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef $parasitics
set ::clock_tree_built 1
with_output_to_variable sdc_messages { set ::sdc_status [catch {read_sdc $::constraints} ::sdc_error] }
puts $sdc_messages
if {$sdc_status} {
  puts "HANDOFF SDC $tag: FAIL, the constraints stop: $sdc_error"
  exit 1
}
set_propagated_clock [all_clocks]

set failures {}
# A warning about an object that a command did not find, in either step.
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|no (pins|ports|cells|nets|clocks) (match|found)|unknown} $line]} {
    lappend failures "constraint message: [string trim $line]"
  }
}

# REFERENCE REGISTERS
# The helper names the register nearest the clock's mean arrival, so a move of the mean far
# below a picosecond can name another one. The written set keeps the helper's candidates and their
# arrivals, rounds these and the mean to 0.1 ps, and names the register nearest the mean,
# the lowest name among equals. The choice is made before the don't-cares of shift, as the
# helper's was, so that both see the same registers.
proc tenths {seconds} {
  expr {round([sta::time_sta_ui $seconds] * 10)}
}

set references {}
if {$step eq "write"} {
  foreach command {::clock_arrival::measure ::clock_arrival::at_vertex} {
    if {[info commands $command] eq ""} {
      abandon "the constraints' helper has no $command"
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    set ranked {}
    dict for {pin latency} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      set off 0
      dict for {scene time} [dict get $rising $name] {
        set off [expr {max($off, abs([tenths $time] - [tenths [dict get $means $scene]]))}]
      }
      lappend ranked [list $off [get_full_name [$pin instance]] [get_full_name $pin]]
    }
    if {![llength $ranked]} {
      lappend failures "no register of $clock to count its budgets from"
      continue
    }
    lassign [lindex [lsort -integer -index 0 [lsort -ascii -index 1 $ranked]] 0] off register pin
    dict set references $name $pin
    puts [format "FIGURE %s reference_%s %s, %.1f ps from the mean" $tag $name $register [expr {$off / 10.0}]]
  }
}

# In shift, the timer passes no rising edge through a clock gate whose test enable is held at
# 1, so SE is made a don't-care there, as in flat timing. The gate is open either way. This
# command stays out of the written SDC, and an integrator's shift-mode session needs it too.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# HOLD FALSE PATHS BETWEEN THE CLOCKS
# In shift, the top's hold false paths between clk and pclk hold only because capture pulses
# the clocks one at a time, so the hand-off file says so above each of them. A statement of
# the written file is such a path when it ends on one clock and starts only from registers of
# the other. The proc returns each one's clock and the index of its first line.
set states_protocol [expr {$mode eq "shift" && $design eq "fjc_top"}]
set protocol "# Capture pulses clk and pclk one at a time, never together, so the register crossings between them have no hold requirement."
proc crossing_false_paths {lines} {
  set registers {}
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock] {
      dict set registers $clock [get_full_name $cell] 1
    }
  }
  set found {}
  set statement ""
  set index 0
  foreach line $lines {
    if {$statement eq ""} {
      set start $index
    }
    append statement $line
    incr index
    if {[string index $line end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    set whole $statement
    set statement ""
    if {![regexp {^set_false_path -hold\s+-from (.+)\s+-to \[get_clocks \{(p?clk)\}\]\s*$} $whole -> from clock]} {
      continue
    }
    set other [dict get {clk pclk pclk clk} $clock]
    set names [regexp -all -inline {get_cells \{([^\}]+)\}} $from]
    if {![llength $names]} {
      continue
    }
    set crossing 1
    foreach {- name} $names {
      if {![dict exists $registers $other $name]} {
        set crossing 0
      }
    }
    if {$crossing} {
      lappend found [list $clock $start]
    }
  }
  return $found
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURE %s setup_slack %.2f ps" $tag $setup]
puts [format "FIGURE %s hold_slack %.2f ps" $tag $hold]

if {$step eq "write"} {
  write_sdc -no_timestamp -digits 4 $sdc_partial
  set file [open $sdc_partial]
  set text [read $file]
  close $file

  # Every budget counts from the register chosen for its clock.
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $references $clock]} {
        set line [string map [list "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {[dict get $references $clock]}\]"] $line]
      } else {
        lappend failures "a budget of $clock counts from $pin, and no register was chosen for $clock"
      }
    } elseif {[string match *-reference_pin* $line]} {
      lappend failures "a reference pin without a clock: $line"
    }
    lappend lines $line
  }

  # The statement goes in from the last path up, so that the indices ahead stay valid.
  if {$states_protocol} {
    set stated {}
    foreach path [lsort -integer -decreasing -index 1 [crossing_false_paths $lines]] {
      lassign $path clock start
      set lines [linsert $lines $start $protocol]
      lappend stated $clock
    }
    foreach clock {clk pclk} {
      if {$clock ni $stated} {
        lappend failures "no hold false path into $clock from the other clock's registers, where the capture protocol is to be stated"
      }
    }
  }
  set text [join $lines "\n"]

  # The written file must stand alone: no helper and no Tcl variable. Names in braces may
  # hold a dollar sign, so the braces are taken out before the search for variables.
  regsub -all {\{[^{}]*\}} $text {} bare
  foreach {pattern what} {{\msource\M} "a source command" at_mean_arrival "the helper" {\$} "a Tcl variable"} {
    if {[regexp $pattern $bare]} {
      lappend failures "the written SDC holds $what"
    }
  }
  set header "# Written by scripts/handoff_sdc.tcl (make handoff) from constraints/${constraint_set}_$mode.sdc on the\n"
  append header "# final layout at the $corner corner: each port budget counts from the reference pin that the\n"
  append header "# constraints' mean clock arrival gives at this corner. Generated; do not edit.\n"
  set file [open $sdc_partial w]
  puts -nonewline $file $header$text
  close $file
  # The mean arrival that the budgets count from, for the integration notes' budget table.
  set file [open $reference_partial w]
  puts $file [format "setup %.4f\nhold %.4f" $setup $hold]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $file [format "mean_%s %.4f" $clock [mean_clock_arrival $clock]]
  }
  close $file
} else {
  if {$states_protocol} {
    set file [open $sdc_out]
    set lines [split [read $file] "\n"]
    close $file
    set stated {}
    foreach path [crossing_false_paths $lines] {
      lassign $path clock start
      if {[lindex $lines $start-1] ne $protocol} {
        lappend failures "the hold false path into $clock at line [expr {$start + 1}] has no statement of the capture protocol above it"
      }
      lappend stated $clock
    }
    foreach clock {clk pclk} {
      if {$clock ni $stated} {
        lappend failures "no hold false path into $clock from the other clock's registers"
      }
    }
  }
  set file [open $reference_file]
  set reference [dict create {*}[read $file]]
  close $file
  foreach {kind value} [list setup $setup hold $hold] {
    set gap [expr {abs($value - [dict get $reference $kind])}]
    puts [format "FIGURE %s %s_gap %.2f ps" $tag $kind $gap]
    if {$gap > $tolerance} {
      lappend failures [format "%s slack %.2f ps, %.2f ps in the layout's own timing" $kind $value [dict get $reference $kind]]
    }
  }
}

# UNCONSTRAINED ENDPOINTS
# Each is listed. In shift, the clock gates' SE pins that were made don't-care above are no
# endpoints of any path, and are left out. The timer also lists an endpoint whose only check
# is a path-delay bound from an unclocked reset port (set_max_delay with no hold check, as the
# constraints give the resets). Such an endpoint is counted apart, and is unconstrained only
# if no constrained path reaches it.
set dont_care {}
if {$mode eq "shift"} {
  set dont_care [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"] {
    get_full_name $pin
  }]
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
set bounded 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && $name ni $dont_care} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
      incr bounded
      puts "BOUNDED ONLY $name"
      continue
    }
    incr count
    puts "UNCONSTRAINED $name"
  }
}
puts "FIGURE $tag endpoints_with_a_delay_bound_only $bounded"
puts "FIGURE $tag unconstrained_endpoints $count"
if {$count} {
  lappend failures "$count unconstrained endpoints"
}

foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures]} {
  if {$step eq "write"} {
    file delete $sdc_partial $reference_partial
  }
  puts "HANDOFF SDC $tag $step: FAIL"
  exit 1
}
if {$step eq "write"} {
  file rename -force $sdc_partial $sdc_out
  file rename -force $reference_partial $reference_file
}
puts "HANDOFF SDC $tag $step: PASS"
exit 0
