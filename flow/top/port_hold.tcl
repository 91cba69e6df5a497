source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

# The block top's routed and filled layout, with the recovered tile's views.
read_db $::env(HOLD_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TILE PINS
# The pins come from flat timing of the unchanged layout in each mode, and a pin that both
# modes list is buffered once.
set pins [dict create]
foreach table $::env(HOLD_PINS) {
  set file [open $table]
  set header [gets $file]
  if {$header ne [join {tile port slack startpoint endpoint} \t]} {
    error "$table does not start with the pin table's header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] tile port slack
    dict lappend pins "$tile $port" $slack
  }
  close $file
}

# HOLD BUFFERS
# Each buffer stands below its tile pin, in the strip between the die edge and the tile, and
# drives that pin alone. The fill and decaps within a few sites of it are taken out so that the
# legalizer finds room there.
set buffer_cell $::env(HOLD_BUFFER)
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
proc is_fill {inst} {
  regexp {^(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]
}

set buffers {}
set touched_nets {}
foreach key [lsort [dict keys $pins]] {
  lassign $key tile port
  set tile_inst [$block findInst $tile]
  if {$tile_inst eq "NULL"} { error "no instance $tile" }
  set iterm [$tile_inst findITerm $port]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$tile has no connected pin $port" }
  lappend touched_nets [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "$tile/$port has no pin shape" }
  set tile_bottom [[$tile_inst getBBox] yMin]
  if {$y - $tile_bottom > $dbu} { error "$tile/$port is not on the tile's south edge" }
  set location [list [expr {double($x) / $dbu}] [expr {double($tile_bottom) / $dbu - 0.8}]]

  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [expr {$x - 2 * $dbu}] || [$box xMin] >= [expr {$x + 2 * $dbu}]} continue
    if {[$box yMax] <= [expr {$tile_bottom - 2 * $dbu}] || [$box yMin] >= $tile_bottom} continue
    odb::dbInst_destroy $inst
  }

  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $tile/$port] -location $location \
    -buffer_name port_hold -net_name port_hold]
  lappend buffers [list [get_full_name $buffer] $tile $port [tcl::mathfunc::min {*}[dict get $pins $key]]]
}

# PLACEMENT
# Only the new buffers move. Every other cell is locked for the legalizer and placed again
# after it.
set buffer_names [lmap buffer $buffers { lindex $buffer 0 }]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $buffer_names || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $buffer_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched_nets [$iterm getNet] }
  }
}

set fill_cells {}
foreach vt {L R SL} {
  foreach kind $fill_masters {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING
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
  -output_drc $results/9_hold_route_drc.rpt \
  -verbose 1

# The router reports on what it routed, so the whole layout is checked once more.
drt::check_drc -output_file $results/9_hold_drc.rpt
set drc_file [open $results/9_hold_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $results/9_hold_antenna.rpt]

# REPORT
set report [open $results/9_hold.txt w]
puts $report "hold buffers [llength $buffers] ($buffer_cell)"
foreach buffer $buffers {
  lassign $buffer name tile port slack
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %s before %s/%s, flat hold %s ps before, at %.3f %.3f um" $name $tile $port $slack \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "nets routed again [llength $touched_nets]"
puts $report "routing violations $drc_violations, antenna violations $antenna_violations"
close $report
if {$drc_violations > 0 || $antenna_violations > 0} {
  write_db $results/9_hold_failed.odb
  error "$drc_violations routing and $antenna_violations antenna violations, database in 9_hold_failed.odb"
}

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v
