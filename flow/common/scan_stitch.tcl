set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDefUnits]

# CHAIN PLAN
# Chains are named by the index of their scan_in and scan_out ports. Each group of chains
# takes every scan flop of one clock domain. A tile chain ends in a lockup latch, so that
# the first flop of the next tile, whose clock can arrive later, still holds. The top's
# chains leave the block and need none.
switch [$scan_block getName] {
  fjc_tile {
    set scan_plan {{clk {0 1 2 3} 1}}
  }
  fjc_top {
    set scan_plan {{clk {8 9 10 11} 0} {pclk {12} 0}}
  }
  default {
    error "no scan chain plan for [$scan_block getName]"
  }
}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a clock pin back through buffers, inverters and clock gates to the input port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} { set source [$driver findITerm A] }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the chain port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that drove a port's constant once the port has left them.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
    if {![regexp {^(TIE|BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} return
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unloaded $input }
  }
  odb::dbNet_destroy $net
}

# SCAN FLOPS BY DOMAIN
# A synchronizer's first stage travels with its own second stage, so that in the chain it
# feeds that flop and nothing else, and no chain ends on it.
set units {}
set scan_flops 0
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set name [$inst getName]
  if {[string match *second_stage* $name]} {
    set first [$scan_block findInst [string map {second_stage first_stage} $name]]
    if {$first ne "NULL" && [string match SDFH* [[$first getMaster] getName]]} continue
  }
  set members [list $inst]
  if {[string match *first_stage* $name]} {
    set second [$scan_block findInst [string map {first_stage second_stage} $name]]
    if {$second eq "NULL" || ![string match SDFH* [[$second getMaster] getName]]} {
      error "synchronizer stage $name has no scanned second stage"
    }
    lappend members $second
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} { error "scan flop $name has no clock from a port" }
  dict lappend units $clock [list {*}[scan_centre $inst] $members]
}

# ORDER AND STITCH
# The flops of a domain are cut by height into bands of equal flop count, the lowest band for
# the lowest scan_in port. A band is walked in columns from west to east, up one column and
# down the next, starting and ending on the side of its ports. An even number of columns
# brings the chain back to that side.
set report_lines {}
foreach group $scan_plan {
  lassign $group clock chains lockup
  if {![dict exists $units $clock]} { error "no scan flops on $clock" }
  set domain [lsort -integer -index 1 [dict get $units $clock]]

  # A chain ends on the flop with a synchronous reset that lies nearest its scan_out port,
  # where the domain has one, so that scan_out is known once a functional reset is over.
  set ends {}
  foreach chain $chains {
    lassign [port_centre "scan_out\[$chain\]"] port_x port_y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $domain]} {incr i} {
      lassign [lindex $domain $i] x y members
      if {[llength $members] != 1 || ![string match {*$_SDFF*} [[lindex $members 0] getName]]} continue
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      dict set ends $chain {}
    } else {
      dict set ends $chain [lindex $domain $best 2]
      set domain [lreplace $domain $best $best]
    }
  }

  set total 0
  foreach unit $domain { incr total [llength [lindex $unit 2]] }

  set ports {}
  foreach chain $chains {
    lappend ports [list $chain [lindex [port_centre "scan_in\[$chain\]"] 1]]
  }
  set ports [lsort -integer -index 1 $ports]

  set bands {}
  set band {}
  set count 0
  set band_index 0
  foreach unit $domain {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$band_index < [llength $ports] - 1 && $count * [llength $ports] >= ($band_index + 1) * $total} {
      lappend bands $band
      set band {}
      incr band_index
    }
  }
  lappend bands $band
  if {[llength $bands] != [llength $ports]} { error "$clock has too few scan flops for [llength $ports] chains" }

  foreach band $bands port $ports {
    lassign $port chain port_y
    set xs [lmap unit $band { lindex $unit 0 }]
    set ys [lmap unit $band { lindex $unit 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $scan_dbu)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set height [expr {max($y_high - $y_low, $scan_dbu)}]
    set from_top [expr {$port_y > ($y_low + $y_high) / 2}]

    # Column count for the shortest walk through evenly spread flops: sqrt(N W / 3H).
    set columns [expr {max(2, 2 * round(sqrt([llength $band] * $width / (3.0 * $height)) / 2))}]
    set keyed {}
    foreach unit $band {
      lassign $unit x y
      set column [expr {min($columns - 1, int(($x - $x_low) * $columns / $width))}]
      set downward [expr {($column % 2 == 0) == $from_top}]
      lappend keyed [list $column [expr {$downward ? -$y : $y}] [lindex $unit 2]]
    }
    set order {}
    foreach unit [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend order {*}[dict get $ends $chain]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $flop QN]
    }

    set out_port "scan_out\[$chain\]"
    set out_bterm [$scan_block findBTerm $out_port]
    if {$out_bterm eq "NULL"} { error "the chain port $out_port is missing" }
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      drop_unloaded $old_net
    }
    if {$lockup} {
      set latch [odb::dbInst_create $scan_block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$scan_block findBTerm $clock] getNet]
      set net [odb::dbNet_create $scan_block $out_port]
      [$latch findITerm Q] connect $net
      set core [$scan_block getCoreArea]
      lassign [port_centre $out_port] x y
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$lockup_master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$lockup_master getHeight]))}]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    $out_bterm connect $net

    set names [lmap flop $order { string map {\\ {}} [$flop getName] }]
    lappend report_lines [list $chain $clock [llength $order] $lockup $names]
  }
}

set stitched 0
foreach line $report_lines { incr stitched [lindex $line 2] }
if {$stitched != $scan_flops} { error "$stitched of $scan_flops scan flops are in a chain" }

# REPORT
# One line for each flop, in shift order from scan_in, for the shift simulation.
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "# chain\tclock\tlength\tlockup\tposition\tflop"
foreach line [lsort -integer -index 0 $report_lines] {
  lassign $line chain clock length lockup names
  set position 0
  foreach name $names {
    puts $report "$chain\t$clock\t$length\t$lockup\t$position\t$name"
    incr position
  }
  puts [format "scan chain %d on %s: %d flops%s" $chain $clock $length [expr {$lockup ? ", lockup latch" : ""}]]
}
close $report
