source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

# The routed and filled top of the release that the change is made on.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# PIN CLASSES
# A register's function enters at D alone. Its clock, scan enable and scan input stay as they
# are, so the register keeps its tree and its place in its chain.
proc functional_inputs {inst} {
  set pins {}
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {$sequential && [$mterm getName] ne "D"} continue
    lappend pins $iterm
  }
  return $pins
}

proc output_pin {inst} {
  set pins [output_pins $inst]
  if {[llength $pins] != 1} {
    error "[$inst getName] drives [llength $pins] nets, where one was expected"
  }
  return [lindex $pins 0]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI"}
}

proc unique_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, where one was expected"
  }
  return [lindex $found 0]
}

# TIES
# The change adds no cell, so a tied pin joins the net of the nearest tie cell of its level.
proc nearest_tie_net {iterm level} {
  set master [expr {$level ? "TIEHIx1_ASAP7_75t_*" : "TIELOx1_ASAP7_75t_*"}]
  set pin [expr {$level ? "H" : "L"}]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tie cell of level $level in the block"
  }
  return [[$best findITerm $pin] getNet]
}

set touched_nets {}
set tied_pins {}

proc tie_pin {iterm level} {
  global touched_nets tied_pins
  set old_net [$iterm getNet]
  set tie_net [nearest_tie_net $iterm $level]
  $iterm disconnect
  $iterm connect $tie_net
  lappend touched_nets $old_net $tie_net
  lappend tied_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$old_net getName] [$tie_net getName]]
}

# SATURATION FLAG
# Release 1.1 flags delays formed before the first delay word too. The flag's qualifier is
# the register that records a word seen, and its one functional load is tied to the value
# that the register holds once a word has been seen. The register drives QN, so that value
# is a 0 at the load.
set qualifier [unique_inst {u_formation.group_word_seen*}]

# The tie level rests on the register holding the RTL's value with a synchronous reset to 0.
# Synthesis keeps every register's polarity, and the mapped name gives the reset, so any
# other mapping stops here. The equivalence check of the result proves the level.
if {![string match {*$_SDFF_PP0_} [$qualifier getName]]} {
  error "[$qualifier getName] is not mapped as a register reset to 0, so the tie level is unknown"
}
set qualifier_pin [output_pin $qualifier]
set qualifier_loads {}
foreach iterm [[$qualifier_pin getNet] getITerms] {
  if {$iterm eq $qualifier_pin || [is_scan_input $iterm]} continue
  lappend qualifier_loads $iterm
}
if {[llength $qualifier_loads] != 1} {
  error "the qualifier drives [llength $qualifier_loads] functional pins, where one was expected"
}
set seen_level [expr {[[$qualifier_pin getMTerm] getName] eq "QN" ? 0 : 1}]
tie_pin [lindex $qualifier_loads 0] $seen_level

# ABANDONED CELLS
# A cell is left without function when every functional load of its output lies on a cell
# that is left without one, loops included. Registers may still feed scan inputs, which keep
# the chains whole. The candidates are the qualifier's fan-in cone, and a candidate with a
# load outside the set, on a port or on a macro stays in use. The rest is what the change
# abandons.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

set candidates [dict create $qualifier 1]
set queue [list $qualifier]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach input [functional_inputs $inst] {
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || [dict exists $candidates $driver]} continue
    if {[[$driver getMaster] getType] ne "CORE" || [string match TIE* [[$driver getMaster] getName]]} continue
    dict set candidates $driver 1
    lappend queue $driver
  }
  if {[dict size $candidates] > 5000} {
    error "the qualifier's fan-in cone passes 5000 cells"
  }
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $candidates] {
    set in_use 0
    foreach output [output_pins $inst] {
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} { set in_use 1 }
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set load [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [is_scan_input $iterm]} continue
        if {![dict exists $candidates $load] || [lsearch -exact [functional_inputs $load] $iterm] < 0} {
          set in_use 1
        }
      }
    }
    if {$in_use} {
      dict unset candidates $inst
      set changed 1
    }
  }
}
set abandoned [dict keys $candidates]
if {[lsearch -exact $abandoned $qualifier] < 0} {
  error "the qualifier still has a functional load"
}

# Each abandoned cell keeps its master and place, and its functional inputs go to a tie.
foreach inst $abandoned {
  foreach input [functional_inputs $inst] {
    tie_pin $input 0
  }
}

# ROUTING
# Only the nets that lost or gained a pin are routed again. The cells, the fill and every
# other wire stay where they are.
set touched_nets [lsort -unique $touched_nets]
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results/eco_route_drc.rpt \
  -verbose 1

# The router reports on what it routed, so the whole layout is checked once more.
drt::check_drc -output_file $results/eco_drc.rpt
set drc_file [open $results/eco_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $results/eco_antenna.rpt]

# REPORT
set report [open $results/eco.txt w]
puts $report "abandoned cells [llength $abandoned]"
foreach inst $abandoned {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "tied pins [llength $tied_pins]"
foreach tied $tied_pins {
  puts $report "  [lindex $tied 0] from [lindex $tied 1] to [lindex $tied 2]"
}
puts $report "nets routed again [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "  [$net getName]"
}
puts $report "routing violations $drc_violations, antenna violations $antenna_violations"
close $report
if {$drc_violations > 0 || $antenna_violations > 0} {
  write_db $results/eco_failed.odb
  error "$drc_violations routing and $antenna_violations antenna violations, database in eco_failed.odb"
}

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v
