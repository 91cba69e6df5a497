source [file dirname [info script]]/flat_session.tcl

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

# BOUNDARY CLASSES
# The worst setup and hold path of each class of path across a tile's edge, with the path's
# points, written to boundary.tsv for the boundary table (scripts/boundary_table.py). Tile t
# stands in column t of the south row for t < 8, and in column 15 - t of the north row
# otherwise. A class without a constrained path in a mode that times it fails, and so does a
# class that case analysis should hold (an empty list of modes) if a path is found.
proc tile_pins {tiles pattern} {
  set pins {}
  foreach tile $tiles {
    lappend pins {*}[get_pins -quiet [format "u_tile_%02d/%s" $tile $pattern]]
  }
  if {![llength $pins]} {
    abandon "no pins $pattern on tiles $tiles"
  }
  return $pins
}
proc tile_column {column} { list $column [expr {15 - $column}] }

set classes {}
proc class {name modes args} {
  dict set ::classes $name [list $modes $args]
}
class exchange_we_south func -through [tile_pins {0 1 2 3 4 5 6} xe_out*]
class exchange_ew_south func -through [tile_pins {1 2 3 4 5 6 7} xw_out*]
class exchange_we_north func -through [tile_pins {15 14 13 12 11 10 9} xe_out*]
class exchange_ew_north func -through [tile_pins {14 13 12 11 10 9 8} xw_out*]
class vertical_0_to_15 func -through [tile_pins 0 xn_out*]
class vertical_15_to_0 func -through [tile_pins 15 xs_out*]
class vertical_7_to_8 func -through [tile_pins 7 xn_out*]
class vertical_8_to_7 func -through [tile_pins 8 xs_out*]
for {set column 0} {$column < 8} {incr column} {
  class delay_bus_column_$column func -through [tile_pins [tile_column $column] dly_in*]
}
class adc_feedthrough_north func -through [tile_pins {0 1 2 3 4 5 6 7} ft_out*]
class result_feedthrough_south func -through [tile_pins {0 1 2 3 4 5 6 7} out_data*] \
  -to [get_ports out_data*]
class broadcast_blk_valid func -through [tile_pins {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} blk_valid]
class broadcast_rst_n {func shift} -through [tile_pins {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} rst_n]
class broadcast_scan_en shift -through [tile_pins {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} scan_en]
# test_mode is held by case analysis in both modes, so it has no path to time.
class broadcast_test_mode {} -through [tile_pins {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} test_mode]
class wrap_register_tile_0 func -through [tile_pins 0 adc_data*] \
  -to [get_pins -of_objects [get_cells {u_tile_00/u_exchange.xn_out[*]*}] -filter "name == D"]
class wrap_register_tile_15 func \
  -to [get_pins -of_objects [get_cells {u_tile_15/u_exchange.xs_out[*]*}] -filter "name == D"]
class chain_links_south shift -through [tile_pins {0 1 2 3 4 5 6} scan_out*]
class chain_links_north shift -through [tile_pins {15 14 13 12 11 10 9} scan_out*]
set table_macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
class table_read func -through [get_pins -of_objects $table_macros -filter "name =~ rdata_out*"]
proc macro_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -of_objects $::table_macros -filter "name =~ $name"]
  }
  return $pins
}
class table_read_port func -to [macro_pins {raddr_in* ren_in}]
class table_write_port func -to [macro_pins {waddr_in* wdata_in* wmask_in* wen_in}]

# Clock network delays of the launch and capture, in the order that the report gives them.
proc clock_delays {text} {
  regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text
}

set tsv [open $reports/boundary.tsv w]
puts $tsv [join {class check slack launch_clock capture_clock startpoint endpoint points} \t]
dict for {name spec} $classes {
  lassign $spec modes through
  file delete $reports/boundary_$name.txt
  foreach {delay kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $modes] && [llength $ends]} {
      lappend failures "boundary class $name has a $kind path, where case analysis should hold it"
    }
    if {![llength $ends]} {
      if {$mode in $modes && !($name eq "broadcast_rst_n" && $mode eq "shift" && $kind eq "hold")} {
        lappend failures "no $kind path in boundary class $name"
      }
      puts $tsv [join [list $name $kind none "" "" "" "" ""] \t]
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    set slack [get_property $worst slack]
    with_output_to_variable text { sta::report_path_end $::worst }
    set delays [lmap {-> value} [clock_delays $text] { set value }]
    # A path from an unclocked reset port under a path-delay bound has no launch clock, and
    # none at the capture either where the bound ignores clock latency.
    if {[llength $delays] < 2 && [regexp {\(input port\)\n} $text] && [regexp {(max|min)_delay} $text]} {
      set delays [concat [lrepeat [expr {2 - [llength $delays]}] nan] $delays]
    }
    if {[llength $delays] != 2} {
      abandon "boundary class $name $kind: [llength $delays] clock network delays in the report"
    }
    set points {}
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      lappend points "[get_full_name $pin]=[get_property $cell ref_name]"
    }
    puts $tsv [join [list $name $kind [format %.1f $slack] [lindex $delays 0] [lindex $delays 1] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] [join $points " "]] \t]
    puts "BOUNDARY $name $kind [format %.1f $slack] ps"
    if {$slack < 0} {
      lappend failures "boundary class $name $kind slack $slack ps"
    }
    with_output_to_variable text { sta::report_path_end $::worst }
    set report [open $reports/boundary_$name.txt a]
    puts $report $text
    close $report
  }
}
close $tsv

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

# REGISTER BANKS
# Asked for by REGISTER_BANKS=1, for the stage tables of a clock grade. A bank is one register
# name and pin with its bit indices merged, and the tiles merged into one. registers.tsv gives
# each bank's endpoints, worst setup and hold, failing count and its worst setup path taken
# apart, and worst_paths.tsv the worst setup endpoints of the design.
if {[info exists ::env(REGISTER_BANKS)] && $::env(REGISTER_BANKS)} {
  proc bank_name {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set level top
    if {[regsub {^u_tile_\d+/} $name {} name]} {
      set level tile
    }
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$[^/]*/} $name {/} name
    return [list $level $name]
  }
  proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
  }
  proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
      return [dict get {SL slvt L lvt R rvt} $vt]
    }
    return other
  }

  # Every endpoint with a constrained check. The macro's clock pins start paths and are left out.
  set endpoints [all_registers -data_pins]
  foreach pin [get_pins -of_objects $table_macros -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend endpoints $pin
    }
  }
  set banks [dict create]
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![finite $setup] && ![finite $hold]} continue
    set key [bank_name $pin]
    if {![dict exists $banks $key]} {
      dict set banks $key [dict create count 0 setup_fail 0 hold_fail 0 setup inf hold inf pin ""]
    }
    set bank [dict get $banks $key]
    dict incr bank count
    if {[finite $setup]} {
      if {$setup < 0} { dict incr bank setup_fail }
      if {$setup < [dict get $bank setup]} {
        dict set bank setup $setup
        dict set bank pin $pin
      }
    }
    if {[finite $hold]} {
      if {$hold < 0} { dict incr bank hold_fail }
      if {$hold < [dict get $bank hold]} { dict set bank hold $hold }
    }
    dict set banks $key $bank
  }

  # The worst setup path of a bank, taken apart: cells in series after the launch, cell and
  # wire delay, clock network delay at both ends and the threshold of each cell.
  proc dissect {path} {
    set ::dissected $path
    with_output_to_variable text { sta::report_path_end $::dissected }
    set delays [lmap {-> value} [clock_delays $text] { set value }]
    # A delay bound that ignores clock latency, as on the synchronizers and the reset ports,
    # leaves out the clock network delay at one end or both.
    if {[llength $delays] == 2} {
      lassign $delays launch capture
    } elseif {[llength $delays] < 2 && [regexp {(max|min)_delay} $text]} {
      set launch [expr {[llength $delays] ? [lindex $delays 0] : 0.0}]
      set capture none
    } else {
      abandon "[llength $delays] clock network delays on the path to [get_full_name [get_property $path endpoint]]"
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous ""
    set previous_time 0.0
    set first 1
    set vt [dict create slvt 0 lvt 0 rvt 0 other 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      set cell [expr {[$pin is_top_level_port] ? "" : [get_cells -of_objects $pin]}]
      if {$first} {
        set first 0
        if {[llength $cell]} {
          set cell_delay [expr {$time - $launch}]
          dict incr vt [vt_of [get_property $cell ref_name]]
        }
      } elseif {[llength $cell] && [llength $previous] && [get_full_name $cell] eq [get_full_name $previous]} {
        set cell_delay [expr {$cell_delay + $time - $previous_time}]
        incr depth
        dict incr vt [vt_of [get_property $cell ref_name]]
      } else {
        set wire_delay [expr {$wire_delay + $time - $previous_time}]
      }
      set previous $cell
      set previous_time $time
    }
    list $depth [format %.1f $cell_delay] [format %.1f $wire_delay] \
      [expr {$capture eq "none" ? "none" : $launch}] $capture \
      [dict get $vt slvt] [dict get $vt lvt] [dict get $vt rvt] [dict get $vt other]
  }

  set output [open $reports/registers.tsv w]
  puts $output [join {level bank endpoints setup setup_failing hold hold_failing startpoint endpoint \
    depth cell_delay wire_delay launch_clock capture_clock slvt lvt rvt other} \t]
  dict for {key bank} $banks {
    set worst [dict get $bank pin]
    set detail [lrepeat 11 ""]
    if {$worst ne ""} {
      set ends [find_timing_paths -path_delay max -to $worst -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        abandon "no setup path to [get_full_name $worst]"
      }
      set path [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
      set detail [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        {*}[dissect $path]]
    }
    set figures [lmap name {setup hold} {
      set value [dict get $bank $name]
      expr {$value eq "inf" ? "none" : [format %.1f $value]}
    }]
    puts $output [join [list {*}$key [dict get $bank count] [lindex $figures 0] [dict get $bank setup_fail] \
      [lindex $figures 1] [dict get $bank hold_fail] {*}$detail] \t]
  }
  close $output

  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
  set ends [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  set output [open $reports/worst_paths.tsv w]
  puts $output [join {slack startpoint endpoint} \t]
  foreach path [lrange $ends 0 19] {
    puts $output [join [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]] \t]
  }
  close $output
  puts "REGISTER BANKS [dict size $banks] written"
}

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
