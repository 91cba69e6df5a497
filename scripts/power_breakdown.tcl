set root [file normalize [file dirname [info script]]/..]
set run $::env(RUN)
set out $::env(OUT)

# INPUTS
# The routed layout, its typical parasitics and the workload's activity are those of a whole
# sign-off run of the tile. Anything missing ends the run with exit 2.
proc abandon {message} {
  puts "POWER BREAKDOWN CANNOT RUN: $message"
  exit 2
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
set layout $run/layout/final.odb
set spef $run/parasitics/TT.spef
set activity $run/activity/activity.tcl
set loads $run/power/ports.sdc
foreach file [list {*}$libraries $layout $spef $activity $loads] {
  if {![file readable $file]} {
    abandon "$file is missing"
  }
}
file mkdir $out

# DESIGN
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $loads
namespace eval ::so {}
source $activity
set scene [sta::cmd_scene]

# CLASSES
# Clock buffers and gates go by the tree's names and the gate's master, hold, repair and port
# buffers by the names that the repair gives them.
proc master_of {inst} {
  return [get_property $inst ref_name]
}
proc class_of {inst} {
  set name [get_full_name $inst]
  set master [master_of $inst]
  if {[string match ICG* $master] || [string match clkbuf* $name]} { return clock }
  if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} { return register }
  if {[string match hold* $name]} { return hold_buffer }
  if {[string match input* $name] || [string match output* $name]} { return port_buffer }
  if {[string match rebuffer* $name] || [string match split* $name] || [string match wire* $name]} { return repair_buffer }
  return combinational
}
proc instance_powers {} {
  set result {}
  foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst is_hierarchical]} continue
    set master [master_of $inst]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
    dict set result $inst [sta::instance_power $inst $::scene]
  }
  return $result
}
proc total_mw {} {
  set total 0.0
  dict for {inst power} [instance_powers] {
    set total [expr {$total + [lindex $power 3]}]
  }
  return [expr {$total * 1e3}]
}

# BREAKDOWN
# Each class gives its internal, switching and leakage power, and its cells by master.
set classes {clock register combinational hold_buffer port_buffer repair_buffer}
set powers [instance_powers]
foreach class $classes {
  dict set sums $class {0 0.0 0.0 0.0 0.0}
  dict set masters $class {}
}
dict for {inst power} $powers {
  set class [class_of $inst]
  lassign [dict get $sums $class] count internal switching leakage total
  lassign $power p_internal p_switching p_leakage p_total
  dict set sums $class [list [incr count] [expr {$internal + $p_internal}] [expr {$switching + $p_switching}] \
    [expr {$leakage + $p_leakage}] [expr {$total + $p_total}]]
  set master [master_of $inst]
  set entry [expr {[dict exists $masters $class $master] ? [dict get $masters $class $master] : {0 0.0}}]
  dict set masters $class $master [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $p_total}]]
}

# CLOCK WIRES
# The clock buffers' switching power is split between the wires, the registers' and gates'
# clock pins, and the inputs of the tree's own buffers, by their share of each net's load.
set clock_wire 0.0
set clock_sinks 0.0
set clock_buffer_inputs 0.0
dict for {inst power} $powers {
  if {[class_of $inst] ne "clock"} continue
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -of_objects $pin]
    set all [$net capacitance $scene max]
    if {$all <= 0} continue
    set wire [$net wire_capacitance $scene max]
    set buffer_pins 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set load_cell [get_cells -of_objects $load]
      if {[string match clkbuf* [get_full_name $load_cell]]} {
        set lib_pin [lindex [get_lib_pins [get_property $load_cell ref_name]/[get_property $load lib_pin_name]] 0]
        set buffer_pins [expr {$buffer_pins + [get_property $lib_pin capacitance] * 1e-12}]
      }
    }
    set switching [lindex $power 1]
    set clock_wire [expr {$clock_wire + $switching * $wire / $all}]
    set clock_buffer_inputs [expr {$clock_buffer_inputs + $switching * $buffer_pins / $all}]
    set clock_sinks [expr {$clock_sinks + $switching * ($all - $wire - $buffer_pins) / $all}]
  }
}

# REGISTER CLOCK PINS
# With the data and scan inputs and the output held still, what a register draws is its
# clock pin's share. The output's own share comes with the output alone let go again.
set baseline [total_mw]
set quiet_pins {}
set output_pins {}
dict for {inst power} $powers {
  if {[class_of $inst] ne "register"} continue
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {D SI}} { lappend quiet_pins $pin }
    if {$pin_name in {QN Q}} { lappend output_pins $pin }
  }
}
proc register_internal {} {
  set sum 0.0
  dict for {inst power} [instance_powers] {
    if {[class_of $inst] eq "register"} { set sum [expr {$sum + [lindex $power 0]}] }
  }
  return $sum
}
foreach pin [concat $quiet_pins $output_pins] {
  sta::set_power_pin_activity $pin 0 0.0
}
set register_clock_only [register_internal]
source $activity
foreach pin $quiet_pins {
  sta::set_power_pin_activity $pin 0 0.0
}
set register_with_output [register_internal]
source $activity

# BOUNDS OF THE MEASURES
# Each bound takes every candidate cell, whatever its slack, so no measure can save more.
proc swap_all {filter rename} {
  set undo {}
  dict for {inst power} [instance_powers] {
    if {![{*}$filter $inst]} continue
    set master [master_of $inst]
    set target [{*}$rename $master]
    if {$target eq $master || [get_lib_cells -quiet $target] eq ""} continue
    replace_cell $inst [get_lib_cells $target]
    lappend undo $inst $master
  }
  set saving [expr {$::baseline - [total_mw]}]
  foreach {inst master} $undo {
    replace_cell $inst [get_lib_cells $master]
  }
  return [list [expr {[llength $undo] / 2}] $saving]
}
proc not_clock {inst} { expr {[class_of $inst] ne "clock"} }
proc is_register {inst} { expr {[class_of $inst] eq "register"} }
proc not_clock_or_register {inst} { expr {[class_of $inst] ni {clock register}} }
proc is_clock {inst} { expr {[class_of $inst] eq "clock" && ![string match ICG* [master_of $inst]]} }
proc to_rvt {master} { regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R }
# The weakest master of the same function and pins that is no wider, the kit's xp sizes
# included, as the recovery stage chooses them.
set db [ord::get_db]
proc drive {master} {
  regexp {^.+?x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7_75t_} $master -> point whole - fraction
  if {$point eq "p"} { return [expr "0.$whole"] }
  return [expr {$fraction eq "" ? double($whole) : "$whole.$fraction"}]
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc smallest {master} {
  global db
  if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_(L|R|SL)$} $master -> function - - vt]} { return $master }
  set own [$db findMaster $master]
  set best $master
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?\\d+(p\\d+)?)f?_ASAP7_75t_${vt}\$" $name]} continue
      if {[$candidate getWidth] > [$own getWidth] || [pin_names $candidate] ne [pin_names $own]} continue
      if {[get_lib_cells -quiet $name] eq ""} continue
      if {[drive $name] < [drive $best]} { set best $name }
    }
  }
  return $best
}
proc leaf_bufx6f {master} { return BUFx6f_ASAP7_75t_L }
proc is_leaf {inst} { expr {[string match clkbuf_leaf* [get_full_name $inst]]} }
set bounds {}
lappend bounds "every register to RVT" [swap_all is_register to_rvt]
lappend bounds "every cell outside the clock tree to RVT" [swap_all not_clock to_rvt]
lappend bounds "every cell outside the clock tree and registers to its smallest drive" [swap_all not_clock_or_register smallest]
lappend bounds "every clock buffer to RVT" [swap_all is_clock to_rvt]
lappend bounds "every leaf buffer of the tree to BUFx6f" [swap_all is_leaf leaf_bufx6f]
set hold [dict get $sums hold_buffer]
lappend bounds "every hold buffer removed (its own power)" [list [lindex $hold 0] [expr {[lindex $hold 4] * 1e3}]]

# REPORT
set report [open $out/breakdown.txt w]
puts $report "written by scripts/power_breakdown.tcl (make power-breakdown) from the sign-off run in $run"
puts $report "power at the workload, TT"
puts $report [format "total %.3f mW, leakage %.4f mW" $baseline \
  [expr {1e3 * [::tcl::mathop::+ {*}[lmap class $classes {lindex [dict get $sums $class] 3}]]}]]
puts $report ""
puts $report [format "%-15s %6s %10s %10s %10s %10s" class cells internal switching leakage total]
foreach class $classes {
  lassign [dict get $sums $class] count internal switching leakage total
  puts $report [format "%-15s %6d %10.3f %10.3f %10.4f %10.3f" $class $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $report ""
puts $report [format "clock switching: wires %.3f mW, register and gate clock pins %.3f mW, tree buffer inputs %.3f mW" \
  [expr {$clock_wire * 1e3}] [expr {$clock_sinks * 1e3}] [expr {$clock_buffer_inputs * 1e3}]]
set register_internal [lindex [dict get $sums register] 1]
puts $report [format "register internal: clock pin %.3f mW, output %.3f mW, data and scan inputs %.3f mW" \
  [expr {$register_clock_only * 1e3}] [expr {($register_with_output - $register_clock_only) * 1e3}] \
  [expr {($register_internal - $register_with_output) * 1e3}]]
puts $report ""
puts $report "bounds of the measures (mW saved, cells changed)"
foreach {name bound} $bounds {
  puts $report [format "  %-68s %7.3f %6d" $name [lindex $bound 1] [lindex $bound 0]]
}
puts $report ""
puts $report "masters by class (cells, mW)"
foreach class $classes {
  puts $report "  $class"
  set rows [lsort -real -decreasing -index 2 [lmap {master entry} [dict get $masters $class] {list $master {*}$entry}]]
  foreach row $rows {
    lassign $row master count power
    puts $report [format "    %-28s %6d %8.3f" $master $count [expr {$power * 1e3}]]
  }
}
close $report

set table [open $out/breakdown.tsv w]
puts $table "class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach class $classes {
  lassign [dict get $sums $class] count internal switching leakage total
  puts $table [join [list $class $count {*}[lmap value [list $internal $switching $leakage $total] {format %.4f [expr {$value * 1e3}]}]] \t]
}
close $table
puts [format "POWER BREAKDOWN: total %.3f mW, see %s/breakdown.txt" $baseline $out]
