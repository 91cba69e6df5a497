set root [file normalize [file dirname [info script]]/..]
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "$root/build/fjc_tile"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/fjc_tile_fast_func.sdc"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/build/grade_timing/tile"}]

# INPUTS
proc abandon {message} {
  puts "TILE PORT TIMING CANNOT RUN: $message"
  exit 2
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach file [list {*}$libraries $tile_dir/final.v $tile_dir/final.spef $sdc /opt/signoff/sdc.tcl] {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}
file mkdir $reports

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_dir/final.v
link_design fjc_tile
read_spef $tile_dir/final.spef

# The port budgets count from the mean clock arrival, so the tree is taken as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# PORT GROUPS
# Each group is timed from or to its ports. The need is the part of the period that the tile
# takes for zero slack (the period less the external delay and the slack), or for a plain
# delay bound the path's own delay (the bound less the slack).
set groups {
  xw_in {-from {xw_in[*]}}
  xe_in {-from {xe_in[*]}}
  xn_in {-from {xn_in[*]}}
  xs_in {-from {xs_in[*]}}
  dly_in {-from {dly_in[*]}}
  adc_data {-from {adc_data[*]}}
  rst_n {-from rst_n}
  blk_valid {-from blk_valid}
  scan_in {-from {scan_in[*]}}
  tile_index {-from {tile_index[*]}}
  ft {-from {ft_in[*]} -to {ft_out[*]}}
  xw_out {-to {xw_out[*]}}
  xe_out {-to {xe_out[*]}}
  xn_out {-to {xn_out[*]}}
  xs_out {-to {xs_out[*]}}
  dly_out {-to {dly_out[*]}}
  out_data {-to {out_data[*] out_valid}}
  scan_out {-to {scan_out[*]}}
}

set output [open $reports/ports.tsv w]
puts $output [join {group check slack kind constraint need startpoint endpoint} \t]
set report [open $reports/ports.txt w]
dict for {name spec} $groups {
  set through {}
  foreach {option pattern} $spec {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      abandon "no ports $pattern"
    }
    lappend through $option $ports
  }
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $output [join [list $name $check none "" "" "" "" ""] \t]
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    set slack [get_property $worst slack]
    with_output_to_variable text { sta::report_path_end $::worst }
    puts $report "### $name $check\n$text"
    # A delay bound also prints an external delay of zero, so it is looked for first.
    if {[regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+(max|min)_delay} $text -> external]} {
      set kind bound
    } elseif {[regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]?\s*input external delay} $text -> external]} {
      set kind input
    } elseif {[regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+output external delay} $text -> external]} {
      set kind output
      set external [expr {0.0 - $external}]
    } else {
      abandon "$name $check: no external delay or bound in the path report"
    }
    if {$check eq "hold"} {
      set need ""
    } elseif {$kind eq "bound"} {
      set need [format %.1f [expr {$external - $slack}]]
    } else {
      set need [format %.1f [expr {$period - $external - $slack}]]
    }
    puts $output [join [list $name $check [format %.1f $slack] $kind [format %.1f $external] $need \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
    puts "PORT GROUP $name $check [format %.1f $slack] ps"
  }
}
close $report
close $output
puts "TILE PORT TIMING: written"
exit 0
