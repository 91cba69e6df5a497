
set root [file normalize [file dirname [info script]]/..]

# INPUTS
# Anything missing ends the run with exit 2, so that a figure is never read from a session
# that did not run.
proc abandon {message} {
  puts "XOR ARCS CANNOT RUN: $message"
  exit 2
}

foreach name {LEVEL_DIR SESSION} {
  if {![info exists ::env($name)]} {
    abandon "$name is not set"
  }
}
set level_dir [file normalize $::env(LEVEL_DIR)]
set session $::env(SESSION)
if {$session ni {ff ss_ff compare}} {
  abandon "SESSION must be ff, ss_ff or compare"
}
set level [file tail $level_dir]
regexp {^(fjc_tile|fjc_top)} $level -> base
if {![info exists base]} {
  abandon "$level is not a level of the block"
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/xor_arcs"}]
file mkdir $out

proc read_table {file} {
  if {![file readable $file]} {
    abandon "$file is missing, run its session first"
  }
  set channel [open $file]
  set rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set table {}
  foreach row $rows {
    set fields [split $row \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  return $table
}

# COMPARISON OF THE TWO SESSIONS
# Arc delays are the fast corner's least delay for each pin and pair of edges. A positive
# difference means that the two-corner session sees a slower arc than the fast corner alone,
# which is optimistic for hold.
if {$session eq "compare"} {
  set arcs_ff [read_table $out/${level}_ff_arcs.tsv]
  set arcs_ss_ff [read_table $out/${level}_ss_ff_arcs.tsv]
  set worst_arc 0.0
  set worst_arc_name -
  dict for {key values} $arcs_ff {
    if {![dict exists $arcs_ss_ff $key]} {
      abandon "arc $key is missing from the two-corner session"
    }
    set difference [expr {[lindex [dict get $arcs_ss_ff $key] 1] - [lindex $values 1]}]
    if {$difference > $worst_arc} {
      set worst_arc $difference
      set worst_arc_name $key
    }
  }

  set ends_ff [read_table $out/${level}_ff_endpoints.tsv]
  set ends_ss_ff [read_table $out/${level}_ss_ff_endpoints.tsv]
  if {[dict size $ends_ff] != [dict size $ends_ss_ff]} {
    abandon "the sessions time [dict size $ends_ff] and [dict size $ends_ss_ff] endpoints"
  }
  set differing 0
  set differing_through 0
  set worst_end 0.0
  set worst_end_name -
  set report [open $out/${level}_compare.tsv w]
  puts $report "endpoint\thold_ff_ps\thold_ss_ff_ps\tdifference_ps\tthrough_xor"
  dict for {pin values} $ends_ff {
    if {![dict exists $ends_ss_ff $pin]} {
      abandon "endpoint $pin is missing from the two-corner session"
    }
    lassign $values slack through
    lassign [dict get $ends_ss_ff $pin] other other_through
    set difference [expr {$other - $slack}]
    if {abs($difference) < 0.005} continue
    incr differing
    set crosses [expr {$through || $other_through}]
    if {$crosses} { incr differing_through }
    puts $report [join [list $pin $slack $other [format %.3f $difference] $crosses] \t]
    if {abs($difference) > abs($worst_end)} {
      set worst_end $difference
      set worst_end_name $pin
    }
  }
  close $report
  puts [format "XOR_ARCS level=%s session=compare worst_arc_difference_ps=%.3f worst_arc=%s endpoints=%d differing=%d differing_through_xor=%d worst_endpoint_difference_ps=%.3f worst_endpoint=%s" \
    $level $worst_arc $worst_arc_name [dict size $ends_ff] $differing $differing_through $worst_end $worst_end_name]
  exit 0
}

# LIBRARIES
# The ff session reads the fast corner alone. The ss_ff session reads both corners in the
# order of the layout's hold-repairing stages, slow corner first.
set corners [expr {$session eq "ff" ? {FF} : {SS FF}}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
set netlist $level_dir/final.v
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$level_dir/final.spef"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/${base}_func.sdc"}]
set inputs [list $netlist $spef $sdc]
set libraries {}
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      dict lappend libraries $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  if {$base eq "fjc_top"} {
    if {![info exists ::env(TILE_VIEWS)]} {
      abandon "TILE_VIEWS is not set for the top"
    }
    dict lappend libraries $corner [file normalize $::env(TILE_VIEWS)]/fjc_tile_[string tolower $corner].lib
    dict lappend libraries $corner $lib_dir/fakeregfile_128x64.lib
  }
}
foreach file [concat $inputs {*}[dict values $libraries]] {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}

if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
# With FOLDED_LIBS the two-corner session reads the folded copies of the fast RVT SIMPLE
# library, as the layout stages of the 1.6 GHz grade do.
set folded [expr {[info exists ::env(FOLDED_LIBS)] && [llength $corners] > 1}]
dict for {corner files} $libraries {
  set scope [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach file $files {
    if {$folded && [string match *SIMPLE_RVT_FF_nldm_* $file]} {
      foreach kind {min max} {
        set copy $::env(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_$kind.lib
        if {![file readable $copy]} {
          abandon "$copy is missing"
        }
        read_liberty {*}$scope -$kind $copy
      }
      continue
    }
    read_liberty {*}$scope $file
  }
}
set fast [expr {[llength $corners] > 1 ? "ff" : [lindex [sta::scenes] 0]}]
set fast_index [lsearch -exact [sta::scenes] $fast]

# DESIGN
read_verilog $netlist
if {![link_design -no_black_boxes $base]} {
  abandon "$base does not link"
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner [string tolower $corner] $spef
  } else {
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set reference -
foreach key [array names ::clock_arrival::chosen] {
  set reference [lindex [split $key ,] 1]
}

# CELLS
set cells [get_cells -filter "ref_name =~ XOR2*_ASAP7_75t_R || ref_name =~ XNOR2*_ASAP7_75t_R" *]
if {![llength $cells]} {
  abandon "no RVT XOR2 or XNOR2 cell in $netlist"
}

# ARC DELAYS
set arcs [open $out/${level}_${session}_arcs.tsv w]
puts $arcs "arc\tmaster\tleast_delay_ps"
foreach inst $cells {
  set name [get_full_name $inst]
  set least {}
  foreach edge [concat {*}[get_timing_edges -of_objects $inst]] {
    set from [get_name [get_property $edge from_pin]]
    foreach arc [$edge timing_arcs] {
      set key $name/$from[$arc from_edge][$arc to_edge]
      set delay [expr {[lindex [$edge arc_delays $arc] [expr {2 * $fast_index}]] * 1e12}]
      if {![dict exists $least $key] || $delay < [dict get $least $key]} {
        dict set least $key $delay
      }
    }
  }
  dict for {key delay} $least {
    puts $arcs [format "%s\t%s\t%.3f" $key [get_property $inst ref_name] $delay]
  }
}
close $arcs

# HOLD THROUGH THE CELLS
set through_worst 1e30
set through {}
foreach inst $cells {
  foreach path [find_timing_paths -path_delay min -scenes $fast -through [get_pins -of_objects $inst -filter "direction == output"] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [expr {[get_property $path slack]}]
    dict set through [get_full_name [get_property $path endpoint]] 1
    set through_worst [expr {min($through_worst, $slack)}]
  }
}
if {$through_worst == 1e30} {
  abandon "no hold path at the fast corner passes an RVT XOR2 or XNOR2 cell"
}

# HOLD AT EVERY ENDPOINT
set ends [find_timing_paths -path_delay min -scenes $fast -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set worst 1e30
set table [open $out/${level}_${session}_endpoints.tsv w]
puts $table "endpoint\thold_ps\tthrough_xor"
foreach path $ends {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts $table [format "%s\t%.3f\t%d" $pin $slack [dict exists $through $pin]]
}
close $table

puts [format "XOR_ARCS level=%s session=%s instances=%d endpoints=%d endpoints_through_xor=%d hold_ff_through_xor_ps=%.3f hold_ff_wns_ps=%.3f reference=%s" \
  $level $session [llength $cells] [llength $ends] [dict size $through] $through_worst $worst $reference]
