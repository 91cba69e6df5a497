set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)
set measures $::env(POWER_MEASURES)
set setup_floor $::env(POWER_SETUP_FLOOR)
set hold_floor $::env(POWER_HOLD_FLOOR)
set slew_bound $::env(POWER_SLEW_BOUND)

read_db $::env(POWER_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(POWER_START_SPEF)
}
set block [ord::get_db_block]

# MARGINS
# Every change is taken back unless both corners keep the start's worst setup and hold, no
# new slew or capacitance violation appears, and each path through the changed cell keeps
# the floors: setup at the slow corner, hold at either.
proc margins {} {
  return [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set start [margins]
lassign $start start_setup start_hold_ss start_hold

proc slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} { set hold $value }
  }
  return [list $setup $hold]
}

proc holds {inst} {
  global setup_floor hold_floor start
  lassign [slacks $inst] setup hold
  if {$setup < $setup_floor || $hold < $hold_floor} { return 0 }
  lassign [margins] worst_setup worst_hold_ss worst_hold_ff slews caps
  lassign $start start_setup start_hold_ss start_hold_ff start_slews start_caps
  return [expr {$worst_setup >= $start_setup && $worst_hold_ss >= $start_hold_ss && $worst_hold_ff >= $start_hold_ff \
    && $slews <= $start_slews && $caps <= $start_caps}]
}

# A master change is kept only if the margins hold and the cell's output slew at the slow
# corner stays within the slew bound or its start's, and is otherwise undone. A weaker cell
# behind a long net would otherwise pass with a slew near Liberty's 320 ps limit.
proc output_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  return $slew
}
proc try_master {inst master} {
  set old [get_property $inst ref_name]
  set bound [expr {max($::slew_bound, [output_slew $inst])}]
  replace_cell $inst [get_lib_cells $master]
  if {[output_slew $inst] <= $bound && [holds $inst]} { return 1 }
  replace_cell $inst [get_lib_cells $old]
  return 0
}

source [file dirname [info script]]/power_kept.tcl

# CELL FAMILIES
# Masters of one function differ in the drive part of their names (INVxp33, INVx1, BUFx12f,
# NAND2x1p5). A weaker master takes the cell's place if it has the same pins and is no wider.
set db [ord::get_db]
proc family {master} {
  if {[regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_(L|R|SL)$} $master -> function size fraction vt]} {
    return [list $function $vt]
  }
  return {}
}
proc drive {master} {
  regexp {^.+?x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7_75t_} $master -> point whole - fraction
  if {$point eq "p"} { return [expr "0.$whole"] }
  return [expr {$fraction eq "" ? double($whole) : "$whole.$fraction"}]
}
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set key [family [$master getName]]
    if {$key ne ""} { dict lappend families $key $master }
  }
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc smaller_masters {name} {
  global families db
  set key [family $name]
  if {$key eq "" || ![dict exists $families $key]} { return {} }
  set own [$db findMaster $name]
  set result {}
  foreach master [dict get $families $key] {
    set candidate [$master getName]
    if {[drive $candidate] >= [drive $name] || [$master getWidth] > [$own getWidth]} continue
    if {[pin_names $master] ne [pin_names $own] || [get_lib_cells -quiet $candidate] eq ""} continue
    lappend result [list $candidate [drive $candidate]]
  }
  return [lmap entry [lsort -real -index 1 $result] {lindex $entry 0}]
}
proc is_fill {master} {
  return [expr {[string match DECAP* $master] || [string match FILL* $master] || [string match TAPCELL* $master]}]
}
proc free_cells {} {
  global kept
  set result {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[is_fill $master] || [dict exists $kept [get_full_name $inst]] || [is_register $inst]} continue
    if {[string match clkbuf* [get_full_name $inst]] || [string match ICG* $master]} continue
    lappend result $inst
  }
  return $result
}
proc by_setup_slack {cells} {
  set entries [lmap inst $cells {list $inst [lindex [slacks $inst] 0]}]
  return [lmap entry [lsort -real -decreasing -index 1 $entries] {lindex $entry 0}]
}

# Cells whose pins change shape are routed again at the end.
set changes {}
set resized {}
proc note_change {inst old reroute} {
  global changes resized
  set name [get_full_name $inst]
  if {[dict exists $changes $name]} { set old [lindex [dict get $changes $name] 0] }
  dict set changes $name [list $old [get_property $inst ref_name]]
  if {$reroute} { dict set resized [get_full_name $inst] $inst }
}

# CLOCK LEAVES
# A leaf buffer of the tree whose registers are all off the port paths takes a smaller
# master where the margins allow, and the clock pins' slew stays within 50 ps at the slow
# corner. The leaves go first, since the other measures spend the slack that a later leaf
# would need. The leaves of the port registers, and every buffer above the leaves, keep theirs,
# so that the port registers' arrivals stay as they are.
set leaves_resized 0
if {"clock" in $measures} {
  foreach inst [get_cells clkbuf_leaf*] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    if {[dict exists $port_leaves [get_full_name $net]]} continue
    set old [get_property $inst ref_name]
    set good $old
    foreach master [lreverse [smaller_masters $old]] {
      replace_cell $inst [get_lib_cells $master]
      set slew 0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$slew > 50 || ![holds $inst]} {
        replace_cell $inst [get_lib_cells $good]
        break
      }
      set good $master
    }
    if {[get_property $inst ref_name] ne $old} {
      note_change $inst $old 1
      incr leaves_resized
    }
  }
}

# DOWNSIZING
# Combinational and repair cells off the port paths take the smallest master of their
# function that keeps the margins, the kit's xp sizes included. Cells are taken from the most
# setup slack down.
set downsized 0
if {"size" in $measures} {
  foreach inst [by_setup_slack [free_cells]] {
    if {[lindex [slacks $inst] 0] < $setup_floor} continue
    set old [get_property $inst ref_name]
    foreach master [smaller_masters $old] {
      if {[try_master $inst $master]} {
        note_change $inst $old 1
        incr downsized
        break
      }
    }
  }
}

# THRESHOLD SWAPS
# An LVT or SLVT cell becomes RVT, which has the same footprint and pins, so no wire changes.
# Registers keep theirs: an RVT flop's clock pin is lighter, which moves its leaf's arrival
# and, through the mean arrival that the top's input budgets count from, the top's timing.
set threshold_swaps 0
if {"threshold" in $measures} {
  foreach inst [by_setup_slack [free_cells]] {
    set old [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $old -> base vt]} continue
    if {[lindex [slacks $inst] 0] < $setup_floor} continue
    if {[try_master $inst ${base}_ASAP7_75t_R]} {
      note_change $inst $old 0
      incr threshold_swaps
    }
  }
}

# HOLD BUFFERS
# A hold buffer's loads move to its input net, and stay there only while the margins hold at
# every load. Buffers go from the most hold slack down, one at a time on fresh timing, so a
# chain loses only what its path can spare. The joined net has parasitics only for its old
# part, which makes it look faster than it is, so the hold estimate errs on the safe side.
# A buffer that must stay becomes the kit's smallest delay cell where the margins allow.
set removed {}
set joined_nets {}
set hold_resized 0
if {"hold" in $measures} {
  set buffers {}
  foreach inst [get_cells hold*] {
    if {[dict exists $kept [get_full_name $inst]]} continue
    lappend buffers [list $inst [lindex [slacks $inst] 1]]
  }
  foreach entry [lsort -real -decreasing -index 1 $buffers] {
    set inst [lindex $entry 0]
    set db_inst [$block findInst [get_full_name $inst]]
    set in_net [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0} continue
    set load_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] \
      -filter "direction==input"]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $db_inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    set fits 1
    foreach pin $load_pins {
      set cell [get_cells -of_objects $pin]
      if {![holds $cell]} { set fits 0; break }
    }
    if {$fits} {
      lappend removed $db_inst
      dict set joined_nets [$in_net getName] $in_net
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    set old [get_property $inst ref_name]
    regexp {_ASAP7_75t_(L|R|SL)$} $old -> vt
    if {[try_master $inst HB1xp67_ASAP7_75t_$vt]} {
      note_change $inst $old 1
      incr hold_resized
    }
  }
  foreach db_inst $removed {
    set out_net [[$db_inst findITerm Y] getNet]
    dict set changes [$db_inst getName] [list [[$db_inst getMaster] getName] -]
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
  }
}

# ROUTING
# Fill closes the gaps that smaller and removed cells leave, and every net on a cell whose
# pins changed shape is routed again.
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
dict for {name inst} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set joined_nets [$net getName] $net }
  }
}
if {[dict size $joined_nets] > 0} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -start_incremental
  dict for {name net} $joined_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $results/9_power_route_drc.rpt \
    -verbose 1
  drt::check_drc -output_file $results/9_power_drc.rpt
  set drc_file [open $results/9_power_drc.rpt]
  set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  if {$drc_violations > 0} {
    write_db $results/9_power_failed.odb
    error "$drc_violations routing violations after the changes, see 9_power_drc.rpt"
  }
}

# REPORTS
# The start's margins go to the next stage, which judges the routed result on extracted
# parasitics.
set file [open $results/9_power_start.tcl w]
puts $file "set start_margins [list $start]"
close $file
set report [open $results/9_power.txt w]
puts $report [format "start: setup WNS ss %.1f ps, hold WNS ss %.1f ps, ff %.1f ps" {*}[lrange $start 0 2]]
puts $report "kept: $kept_clock clock tree cells but for the leaf measure, $kept_port cells on port paths, $kept_leaf registers on their leaves"
puts $report "measures: $measures, floors $setup_floor ps setup and $hold_floor ps hold, slew bound $slew_bound ps"
puts $report "downsized: $downsized"
puts $report "threshold swaps: $threshold_swaps"
puts $report "hold buffers removed: [llength $removed], made delay cells: $hold_resized"
puts $report "clock leaves made smaller: $leaves_resized"
puts $report "nets routed again: [dict size $joined_nets]"
puts $report [format "before routing: setup WNS ss %.1f ps, hold WNS ss %.1f ps, ff %.1f ps" {*}[lrange [margins] 0 2]]
close $report
set table [open $results/9_power_changes.tsv w]
puts $table "instance\tstart_master\tfinal_master"
dict for {name masters} $changes {
  puts $table [join [list $name {*}$masters] \t]
}
close $table

write_db $results/9_power.odb
write_def $results/9_power.def
