set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/5_place.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
proc database_units {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# CLOCK WIRES
# The platform's clock estimate (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# TILE COLUMNS
# Each column's two tiles take the clock at the middle of their west edges, one above and
# one below the central channel.
set columns {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fjc_tile"} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [$inst findITerm clk]
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set column_x [lsort -integer [dict keys $columns]]
set tile_width [[$db findMaster fjc_tile] getWidth]
set column_channel [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}]
set channel_y [expr {($south_top + $north_bottom) / 2}]

set clock_net [[$block findBTerm clk] getNet]
foreach x $column_x {
  foreach pin [dict get $columns $x] { $pin disconnect }
}

# Places a clock buffer at a point, driven by a net, and returns the net that it drives. The
# net takes the buffer's name with _out behind it, since a netlist cannot give a wire and a
# cell one name.
set clock_buffers {}
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $output
}

# TILE TREE
# A binary tree along the central channel gives every column the same wire length and the
# same number of buffers from the root. A node stands midway between the columns that it
# serves, and a leaf at the crossing of the central channel with its column's channel.
proc tile_node {name columns input} {
  if {[llength $columns] == 1} {
    set x [lindex $columns 0]
    set leaf [clock_buffer $name BUFx12f_ASAP7_75t_L [expr {$x - $::column_channel / 2}] $::channel_y $input]
    foreach pin [dict get $::columns $x] { $pin connect $leaf }
    return
  }
  set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
  set node [clock_buffer $name BUFx16f_ASAP7_75t_L $x $::channel_y $input]
  set half [expr {[llength $columns] / 2}]
  tile_node ${name}_0 [lrange $columns 0 $half-1] $node
  tile_node ${name}_1 [lrange $columns $half end] $node
}

# TRUNK
# The root stands at the clk port and drives both the tile tree and the tree of the top's own
# registers. The run east to the middle of the array is repeated about every 100 um.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] + [database_units 1.0]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# The middle macro pair stands behind the port, so the root goes to the pair's east side.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fjc_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $port_y && $port_y < [$box yMax]} {
    set port_x [expr {max($port_x, [$box xMax] + [database_units 1.5])}]
  }
}
set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $port_x $port_y $clock_net]

set middle [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set repeaters [expr {int(ceil(($middle - $port_x) / double([database_units 100.0]))) - 1}]
set trunk $root
for {set i 1} {$i <= $repeaters} {incr i} {
  set x [expr {$port_x + $i * ($middle - $port_x) / ($repeaters + 1)}]
  set trunk [clock_buffer clk_trunk_$i BUFx16f_ASAP7_75t_L $x $channel_y $trunk]
}
tile_node clk_tiles $column_x $trunk

# TOP REGISTERS
# The registers of the top and the table macros' read clocks hang on a tree of their own,
# below a buffer at the middle of their spread. That buffer takes the clock from the tile
# tree's node for columns 0 and 1, so the top shares most of its clock path with the tiles
# that take its delay buses, and the register tree below the node is about as deep as a
# leaf and a tile's own tree. The balance is then trimmed at the end of this stage.
set region_x 0.0
set region_y 0.0
set region_sinks {}
foreach pin [$clock_net getITerms] {
  if {[$pin getInst] eq [lindex $clock_buffers 0]} continue
  lappend region_sinks $pin
  set box [[$pin getInst] getBBox]
  set region_x [expr {$region_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set region_y [expr {$region_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set region_x [expr {$region_x / [llength $region_sinks]}]
set region_y [expr {$region_y / [llength $region_sinks]}]

# A small buffer at the node keeps the wire west off the node, whose other loads are two leaves.
# The long-table derivative's region is twice as wide, and its wire from the node 41 um longer,
# so its tap is a setting (REGION_TAP).
set node_box [[$block findInst clk_tiles_0_0] getBBox]
set node_x [expr {([$node_box xMin] + [$node_box xMax]) / 2}]
set tap_master [expr {[info exists ::env(REGION_TAP)] ? $::env(REGION_TAP) : "BUFx4f_ASAP7_75t_L"}]
set region_tap [clock_buffer clk_region_tap $tap_master $node_x $channel_y [$block findNet clk_tiles_0_0_out]]
set region [clock_buffer clk_region BUFx16f_ASAP7_75t_L $region_x $region_y $region_tap]
foreach pin $region_sinks {
  $pin disconnect
  $pin connect $region
}

global_connect
detailed_placement

# REGISTER TREES
clock_tree_synthesis -clk_nets [list [$region getName] [[[$block findBTerm pclk] getNet] getName]] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 20

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# The tile tree and the register tree are compared at the registers: a tile's flops see the
# arrival at its clk pin plus the mean arrival that its views report for that corner.
proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin in $scene"
  }
  expr {($early + $late) / 2}
}

proc tile_insertion {scene} {
  set file [open $::env(TILE_VIEWS)/fjc_tile_clock_$scene.txt]
  set text [read $file]
  close $file
  if {![regexp {mean clock arrival at the flops ([0-9.]+) ps} $text -> value]} {
    error "the tile's clock report for $scene gives no mean arrival"
  }
  return $value
}

proc tile_flops {scene} {
  set arrivals {}
  foreach x $::column_x {
    foreach pin [dict get $::columns $x] {
      lappend arrivals [expr {[arrival [[$pin getInst] getName]/clk $scene] + [tile_insertion $scene]}]
    }
  }
  return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# BALANCE
# Each buffer put in ahead of the register tree delays the top's registers by about 20 ps at
# the slow corner. They go in while the tiles' flops are later by more than half of that.
set stage 20.0
set balance 0
while {[set gap [expr {[mean [tile_flops ss]] - [mean_clock_arrival clk ss]}]] > $stage / 2 && $balance < 8} {
  incr balance
  set region_input [[$block findInst clk_region] findITerm A]
  set feed [$region_input getNet]
  set box [[$block findInst clk_region] getBBox]
  set delayed [clock_buffer clk_balance_$balance BUFx4f_ASAP7_75t_L [$box xMin] [$box yMax] $feed]
  $region_input disconnect
  $region_input connect $delayed
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "balance buffer %d for a gap of %.1f ps" $balance $gap]
}

# The buffers can only delay the top's registers. Registers later than the tiles' flops by more
# than one buffer's delay stop the stage, since the paths between them were budgeted as balanced
# (the long-table derivative's were 25.9 ps later with the block's tap).
set gap [expr {[mean [tile_flops ss]] - [mean_clock_arrival clk ss]}]
if {$gap < -$stage} {
  error [format "the top's registers are %.1f ps later than the tiles' flops at SS" [expr {-$gap}]]
}

# The hand-placed buffers are kept as they stand through every later repair.
foreach inst $clock_buffers { set_dont_touch [$inst getName] }
# CONSTRAINTS BEHIND THE TREE
# The port budgets move from the ideal clock to the mean arrival at the top's registers.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Hold keeps 6 ps in hand at both corners, for what flat timing across the tile boundary
# finds beyond the tile's timing views.
repair_timing -setup
# Tile 0's wrap registers load straight from its adc_data pins, whose port budget leaves no
# hold time outside the block. Flat timing of top-r05 read 10.0 ps of hold there (shift mode,
# FF), the least of any class of path across the tile boundary, so hold repair gives the paths
# into tile 0 a further 12 ps, as hold uncertainty at that tile's clock pin. It holds for the
# repair only; sign-off's constraints are unchanged.
# Hold repair keeps 12 ps of setup slack in hand. Without it, the first build with the margin
# above gave the dly_word paths a third hold buffer and 9.7 ps of setup at SS, which flat
# timing read as 2.4 ps, since its budgets count from a reference pin about 7 ps later.
# In the long-table derivative the tiles stand 41.472 um further east, and flat timing of run
# long-r01 read the ADC paths into the south tiles 1.1 ps short of hold at FF, where the
# tiles' views gave them 6 ps or more. There hold repair gives every tile's pins tile 0's
# margin (TILE_HOLD_MARGIN = every).
set hold_tiles [get_pins u_tile_00/clk]
if {[info exists ::env(TILE_HOLD_MARGIN)] && $::env(TILE_HOLD_MARGIN) eq "every"} {
  set hold_tiles [get_pins u_tile_*/clk]
}
set_clock_uncertainty -hold 20 $hold_tiles
repair_timing -hold -hold_margin 6 -setup_margin 12

# The shift mode times scan_en into every scan flop's SE pin, and the functional constraints
# hold it at 0 and give it no budget. Hold on the shift paths is repaired here with scan_en
# left free and given the shift mode's earliest arrival, since the hold checks of the shift
# mode are the same at any period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin 6 -setup_margin 12
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $hold_tiles
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report [open $results/6_cts.txt w]
puts $report "balance buffers $balance"
foreach scene {ss ff} {
  set tiles [tile_flops $scene]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend macros [arrival [$inst getName]/rclk $scene]
    }
  }
  puts $report [format "%s: clock arrival at the top's flops %.1f ps mean, at the tiles' flops %.1f to %.1f ps, at the macros' rclk %.1f to %.1f ps" \
    $scene [mean_clock_arrival clk $scene] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  puts $report [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" \
    $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $report [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
close $report
foreach scene {ss ff} {
  report_clock_latency -scenes $scene -digits 1 >> $results/6_cts_clock.txt
}
report_clock_skew -digits 1 >> $results/6_cts_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/6_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/6_cts_paths.txt

write_db $results/6_cts.odb
