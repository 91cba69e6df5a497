source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/1_synth.v
link_design fjc_tile

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}
}

# CELL AREA
# Every flop becomes its scan twin before placement, so the twins are counted.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# CORE SIZE
# The core is 1086 sites by 217 rows (58.644 x 58.590 um), close to square. The first synthesis
# of the full tile gave 1908.6 um2 of cells, 217.8 um2 more for the scan twins, 66.1 um2 for a
# buffer at every port and about 650 taps. The clock tree, hold buffers and repair then add
# about 6% (run tile-r04 grew from 68.0% planned here to 71.9% routed), so the core is sized
# for 68% at the end and starts near 64%. One empty row height above and below the core lets
# the vertical straps end short of the north and south pins. The outline stays fixed for the
# top's floorplan, so a netlist that would fill it outside 61 to 67% stops here and the size
# must be chosen again.
set sites 1086
set rows 217
set site_width 0.054
set row_height 0.270
set die_width [expr {$sites * $site_width}]
set die_height [expr {($rows + 2) * $row_height}]

set tap_distance 25.0
set taps [expr {$rows * (2 + floor($die_width / (2 * $tap_distance)))}]
set tap_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]]
set port_buffers [expr {[llength [$block getBTerms]] * [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]]}]
set utilization [expr {($cell_area + $scan_growth + $port_buffers + $taps * $tap_area) / ($die_width * $rows * $row_height)}]

set report [open $results/2_floorplan.txt w]
puts $report [format "cell area %.1f um2, scan twins %+.1f um2, port buffers %.1f um2, taps about %d" \
  $cell_area $scan_growth $port_buffers [expr {int($taps)}]]
puts $report [format "core %d sites x %d rows = %.3f x %.3f um, die %.3f x %.3f um" \
  $sites $rows $die_width [expr {$rows * $row_height}] $die_width $die_height]
puts $report [format "planned utilization %.1f%%" [expr {100.0 * $utilization}]]
close $report
if {$utilization < 0.61 || $utilization > 0.67} {
  error [format "the netlist fills %.1f%% of the fixed core, outside 61 to 67%%" [expr {100.0 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# PIN PLAN
# West and east pins are on M4, north and south pins on M5, each on a routing track. The die
# origin sits on a 1.728 um grid at the top, which holds whole M4 to M7 pitches, so these tracks
# are the top's tracks too. A pin and its partner on the opposite edge share one track.
set pin_length 0.192
set pin_width 0.024
set edge_margin 1.0

proc tracks {layer_name lo hi} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDefUnits]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set found {}
  foreach coord $coords {
    set um [expr {double($coord) / $dbu}]
    if {$um >= $lo && $um <= $hi} { lappend found $um }
  }
  return $found
}

# Spreads the slots evenly over the tracks; an empty slot keeps its track free.
proc spread {slots tracks} {
  set count [llength $slots]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? [llength $tracks] / 2 : round($i * ([llength $tracks] - 1) / double($count - 1))}]
    lappend places [lindex $tracks $index]
  }
  return $places
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc place_edge_pin {name edge coord} {
  global pin_length pin_width die_width die_height
  if {$name eq ""} return
  set half [expr {$pin_length / 2}]
  switch $edge {
    west  { place_pin -pin_name $name -layer M4 -location [list $half $coord] -pin_size [list $pin_length $pin_width] }
    east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $half}] $coord] -pin_size [list $pin_length $pin_width] }
    south { place_pin -pin_name $name -layer M5 -location [list $coord $half] -pin_size [list $pin_width $pin_length] }
    north { place_pin -pin_name $name -layer M5 -location [list $coord [expr {$die_height - $half}]] -pin_size [list $pin_width $pin_length] }
  }
}

# West and east edges
# The exchange pairs and the lower half of the delay bus lie below the clock, the upper half
# of the bus above it. dly_out[i] sits at the height of dly_in[i], so a bit that passes the hop
# register leaves one slot (27 bits) lower than it entered.
set middle [expr {$die_height / 2}]
set control [list {*}[bits scan_in 0 3] test_mode rst_n clk blk_valid scan_en {*}[bits tile_index 0 3]]
set lower [list {*}[bits xw_out 0 31] {*}[bits xw_in 0 31] {*}[bits dly_in 0 107]]
set upper [bits dly_in 108 215]
set control_tracks [tracks M4 [expr {$middle - 1.5}] [expr {$middle + 1.5}]]
set clk_track [lsearch -real -sorted -bisect $control_tracks $middle]
set control_places {}
for {set i 0} {$i < [llength $control]} {incr i} {
  lappend control_places [lindex $control_tracks [expr {$clk_track + 4 * ($i - [lsearch $control clk])}]]
}
set west_pins [concat $lower $control $upper]
set west_places [concat \
  [spread $lower [tracks M4 $edge_margin [expr {$middle - 2.0}]]] \
  $control_places \
  [spread $upper [tracks M4 [expr {$middle + 2.0}] [expr {$die_height - $edge_margin}]]]]

set east_partner {xw_out xe_in xw_in xe_out dly_in dly_out scan_in scan_out}
foreach name $west_pins y $west_places {
  place_edge_pin $name west $y
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  if {[info exists bus] && [dict exists $east_partner $bus] && !($bus eq "dly_in" && $bit >= 189)} {
    place_edge_pin "[dict get $east_partner $bus]\[$bit\]" east $y
  }
  unset -nocomplain bus bit
}

# South and north edges
# Each slot holds a south pin and the north pin above it. Sample lanes run west to east, each
# with its ADC bits under the feedthrough bits that carry them on, and its result bits over the
# feedthrough bits that bring the south tile's results up. The north tile's upper feedthrough
# bits and out_valid take slots of their own beside the last lane's results.
set slots {}
foreach bit [bits xs_out 0 31] north [bits xn_in 0 31] { lappend slots [list $bit $north] }
for {set lane 0} {$lane < 3} {incr lane} {
  set lane_slots {}
  for {set b 0} {$b < 16} {incr b} {
    set bit [expr {16 * $lane + $b}]
    lappend lane_slots [list [expr {($b + 0.5) / 16}] "adc_data\[$bit\]" "ft_out\[$bit\]"]
  }
  for {set r 0} {$r < 20} {incr r} {
    set bit [expr {20 * $lane + $r}]
    lappend lane_slots [list [expr {($r + 0.5) / 20}] "ft_in\[$bit\]" "out_data\[$bit\]"]
    if {$bit >= 48} {
      lappend lane_slots [list [expr {($r + 0.5) / 20 + 0.001}] "" "ft_out\[$bit\]"]
    }
  }
  if {$lane == 2} {
    lappend lane_slots [list 1.0 "" out_valid]
  }
  foreach slot [lsort -real -index 0 $lane_slots] { lappend slots [lrange $slot 1 2] }
}
foreach bit [bits xs_in 0 31] north [bits xn_out 0 31] { lappend slots [list $bit $north] }

# The M5 straps reach down to the edge rails, level with the pin ends, so a pin beside a pair
# leaves its wire no room to turn. Tracks within two pitches of a pair are left empty.
set strap_clearance 0.096
set edge_tracks {}
foreach x [tracks M5 $edge_margin [expr {$die_width - $edge_margin}]] {
  set from_band [expr {$x - ($strap_offset - $strap_width / 2 - $strap_clearance)}]
  set phase [expr {$from_band - $strap_pitch * floor($from_band / $strap_pitch)}]
  if {$phase > 2 * $strap_width + $strap_spacing + 2 * $strap_clearance} {
    lappend edge_tracks $x
  }
}
set slot_places [spread $slots $edge_tracks]
foreach slot $slots x $slot_places {
  place_edge_pin [lindex $slot 0] south $x
  place_edge_pin [lindex $slot 1] north $x
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# OUTPUT REGISTERS
# The J registers (out_data and out_valid) are kept in a strip of rows at the north edge, so
# that a south tile's results reach the feedthrough of the tile above with little wire.
set j_rows 4
set j_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(out_data\[\d+\]|out_valid)$} [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      lappend j_registers $driver
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}
set j_registers [lsort -unique $j_registers]
if {[llength $j_registers] != 61} {
  error "found [llength $j_registers] J registers behind out_data and out_valid, expected 61"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block j_registers]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($j_rows * $row_height * $dbu)}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region j_registers]
foreach inst $j_registers { $group addInst $inst }

write_db $results/2_floorplan.odb
