source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/1_synth.v
link_design fjc_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Tile origins lie on a 1.728 um grid, the least common multiple of the fin
# (0.027), gate (0.054) and M4 to M7 track (0.192) pitches, so that the tiles'
# pins fall on the top's tracks.
set grid 1.728
proc on_grid {value} { expr {ceil($value / $::grid - 1e-6) * $::grid} }
proc on_step {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# TILE ARRAY
# Channels of at least 4 um between columns and 6 um between the rows, where
# the clock trunk runs, and both within the specification's 10 um.
set tile_master [$db findMaster fjc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set column_pitch [on_grid [expr {$tile_width + 4.0}]]
set row_pitch [on_grid [expr {$tile_height + 6.0}]]
set column_channel [expr {$column_pitch - $tile_width}]
set central_channel [expr {$row_pitch - $tile_height}]
if {$column_channel > 10.0 || $central_channel > 10.0} {
  error [format "channels of %.3f and %.3f um exceed 10 um" $column_channel $central_channel]
}

# Strips along the south, north and east edges hold the port buffers.
set edge_strip [expr {2 * $grid}]
set south_y $edge_strip
set north_y [expr {$edge_strip + $row_pitch}]
set die_height [on_step [expr {2 * $edge_strip + $row_pitch + $tile_height}] 0.270]

# TABLE MACROS
# Three macros stand along the south edge and three along the north edge, and
# the last two stand as a pair at the middle of the west edge. A row of four
# would set the region's width at 44 um, where the top's cells need only 38 at
# the planned utilization. The first two macros of each row face each other
# across a shared pin channel, and the third turns its pins east, to the cells.
# The channel is at least 6.652 um, wider than the 4.536 um that the hold buffers need,
# so that no M7 strap crosses the end of a macro's supply bars. A strap there
# leaves a clipped via stack whose M5 pad broke M5.W.3 (248 markers in run
# top-r05).
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set halo 0.54
set pin_channel 6.652
set back_gap 0.432

# The third macro starts on the 0.432 um grid common to the sites and the M2 to
# M5 tracks, so that it meets the tracks as the first does. The second keeps
# the phase of 0.378 um on that grid, at which its pins met the tracks in run
# top-r04. Off that phase its pins left the router 412 violations.
set macro_x [list 0.0]
set phase 0.378
lappend macro_x [expr {[on_step [expr {$macro_width + $pin_channel - $phase}] 0.432] + $phase}]
lappend macro_x [on_step [expr {[lindex $macro_x end] + $macro_width + $back_gap}] 0.432]
set macro_orient {MY R0 MY}
set macro_row_width [expr {[lindex $macro_x end] + $macro_width}]

# TOP REGION
# The region west of column 0 is sized so that the top's cells, each flop as
# its scan twin, fill 62 % of what the macros and halos leave free in it. The
# macro row and its halo set a lower bound.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
set utilization 0.62
set macro_keepout [expr {8 * ($macro_width + 2 * $halo) * ($macro_height + $halo)}]
set width_for_cells [expr {(($cell_area + $scan_growth) / $utilization + $macro_keepout) / $die_height + $halo}]
set width_for_macros [expr {$macro_row_width + 2 * $halo}]
set region_width [on_grid [expr {max($width_for_cells, $width_for_macros)}]]

# LONG-TABLE DERIVATIVE
# Sixteen macros stand as rows of six, four and six. Bank 0's and bank 1's macro m face each
# other as a pair (MY beside R0) across a shared pin channel, and the pairs stand back to back.
# The M7 straps keep their place over the tile columns, so the region's width sets their phase
# at the macros. No strap may cross the end of a macro's supply bars, nor the end of a row
# piece at a macro's halo (see the grid stage): either leaves a clipped via stack, and those at
# the row ends of run long-r01 broke M5.W.3 (48 markers). For each width on the origin grid,
# from the narrowest that the pairs allow, each pair takes the first place from the west, and
# there the narrowest channel, at which its bar ends and row ends clear the straps by the grid
# stage's 0.1 um plus half an M7 track for the strap's snap. A channel is at least 5.842 um,
# 1.3 um more than the hold buffers of the macros' inputs take. The width holds once the strip
# east of the pairs is as wide as the block's (5.464 um), which carries the wires to tile 0's
# and tile 15's west pins and the pin of adc_valid.
set banks [expr {[info exists ::env(TABLE_BANKS)] ? $::env(TABLE_BANKS) : 1}]
if {$banks == 2} {
  set macro_keepout [expr {16 * ($macro_width + 2 * $halo) * ($macro_height + $halo)}]
  set width_for_cells [expr {(($cell_area + $scan_growth) / $utilization + $macro_keepout) / $die_height + $halo}]
  set strip 5.464
  set m7_pitch [expr {$column_pitch / 9}]
  set m7_step [expr {23 * 0.064}]
  set bar_clearance [expr {0.1 + 0.544 / 2 + 0.032}]

  proc bars_clear {ends straps} {
    foreach end $ends {
      foreach strap $straps {
        set distance [expr {fmod($end - $strap, $::m7_pitch)}]
        if {$distance < 0} { set distance [expr {$distance + $::m7_pitch}] }
        if {min($distance, $::m7_pitch - $distance) < $::bar_clearance} { return 0 }
      }
    }
    return 1
  }

  set pair_channel 5.8
  set steps [expr {int(ceil((6 * $macro_width + 3 * $pair_channel + 2 * $back_gap + $strip) / $grid - 1e-6))}]
  while 1 {
    set region_width [expr {$steps * $grid}]
    set channel_middle [expr {$region_width + $column_pitch - $column_channel / 2}]
    set strap [expr {fmod($channel_middle - ($m7_step + 0.544) / 2, $m7_pitch)}]
    set strap [expr {round(($strap - 0.016) / 0.064) * 0.064 + 0.016}]
    set straps [list $strap [expr {$strap + $m7_step}]]
    set pair_x {}
    set west 0.0
    foreach pair {0 1 2} {
      set placed 0
      while {!$placed && $west < $region_width} {
        foreach wider {0 1 2 3} {
          set east [expr {[on_step [expr {$west + $macro_width + $pair_channel - $phase}] 0.432] + $phase + $wider * 0.432}]
          set ends [list [expr {$west + 0.048}] [expr {$west + $macro_width - 0.048}] \
            [expr {$east + 0.048}] [expr {$east + $macro_width - 0.048}] \
            [expr {$west + $macro_width + $halo}] [expr {$east - $halo}] [expr {$east + $macro_width + $halo}]]
          if {$west > 0} { lappend ends [expr {$west - $halo}] }
          if {[bars_clear $ends $straps]} {
            lappend pair_x [list $west $east]
            set placed 1
            break
          }
        }
        if {!$placed} { set west [expr {$west + 0.432}] }
      }
      set west [on_step [expr {$east + $macro_width + $back_gap}] 0.432]
    }
    set macro_row_width [expr {[lindex $pair_x end 1] + $macro_width}]
    if {[llength $pair_x] == 3 && $region_width - $macro_row_width >= $strip - 1e-6 && $region_width >= $width_for_cells} break
    if {[incr steps] > 60} { error "no region width up to 60 grid steps holds the macro pairs" }
  }
  set width_for_macros [expr {$macro_row_width + $strip}]
}

# DIE
set die_width [on_step [expr {$region_width + 7 * $column_pitch + $tile_width + $edge_strip}] 0.054]
# The rows stop one row height short of the south and north edges. A rail on
# the die's edge would lie half outside it, and the grid drops its vias there,
# which left the cells of the edge rows on a bare M2 rail (2.2% of static drop).
set row_height 0.270
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# PLACE TILES
# Column c holds tile c in the south row and tile 15 - c above it, all R0.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fjc_tile"} continue
  regexp {([0-9]+)$} [$inst getName] -> index
  set index [scan $index %d]
  set column [expr {$index < 8 ? $index : 15 - $index}]
  set y [expr {$index < 8 ? $south_y : $north_y}]
  set x [expr {$region_width + $column * $column_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PLACE MACROS
# Macro m holds the entries of tiles 2m and 2m + 1. Macros 0 to 2 stand in the
# south row, 5 to 7 in the north row, and 4 and 3 in the middle pair, each
# beside the tile row that it serves. Every row stands on the M4 pitch, so that
# the macros' pins meet tracks. In the long-table derivative each of these
# places holds the pair of bank 0's macro m (u_ram_m, MY) and bank 1's
# (u_ram_(8+m), R0).
set north_macro_y [expr {floor(($die_height - $macro_height) / 0.048) * 0.048}]
set middle_macro_y [expr {floor(($die_height - $macro_height) / 2 / 0.048) * 0.048}]
set macro_slots {0 {0 0.0} 1 {1 0.0} 2 {2 0.0} 4 {0 middle} 3 {1 middle} 5 {0 north} 6 {1 north} 7 {2 north}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {u_ram_([0-9]+)} [$inst getName] -> index
  lassign [dict get $macro_slots [expr {$index % 8}]] slot row
  set y [dict get [dict create 0.0 0.0 middle $middle_macro_y north $north_macro_y] $row]
  if {$banks == 2} {
    set bank [expr {$index / 8}]
    set x [lindex $pair_x $slot $bank]
    set orient [lindex {MY R0} $bank]
  } else {
    set x [lindex $macro_x $slot]
    set orient [lindex $macro_orient $slot]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# PINS
# A port that meets a tile pin stands straight below, above or beside it, on
# its layer and track, so that its wire runs straight.
proc tile_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fjc_tile"} {
      return $iterm
    }
  }
  return ""
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# South and north edges: the ADC bus under the column whose tiles take it, the
# output bus over the column that drives it.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(adc|out)_} $port -> side]} continue
  set iterm [tile_pin $port]
  if {$iterm eq ""} continue
  set x [lindex [pin_centre $iterm] 0]
  set y [expr {$side eq "adc" ? 0.0 : $die_height}]
  place_pin -pin_name $port -layer [pin_layer $iterm] -location [list $x $y] -force_to_die_boundary
}

# The ADC valid is taken by a register of the top, so it enters between the
# macro row and column 0.
set valid_x [expr {($macro_row_width + $region_width) / 2}]
place_pin -pin_name adc_valid -layer M5 -location [list $valid_x 0.0] -force_to_die_boundary

# East edge: each tile chain leaves level with its last tile's scan output,
# and the top's own chains beside the central channel.
set clock_y [expr {$south_y + $tile_height + $central_channel / 2}]
set spare_y $clock_y
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_out* $port]} continue
  set iterm [tile_pin $port]
  if {$iterm ne ""} {
    set layer [pin_layer $iterm]
    set y [lindex [pin_centre $iterm] 1]
  } else {
    set layer M4
    set y $spare_y
    set spare_y [expr {$spare_y + 0.288}]
  }
  place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# West edge, between the macro rows. The clock enters level with the central
# channel, where its trunk runs east. APB and its clock lie below it, the core
# reset, the delay word and the test inputs above. The middle macro pair stands
# behind these pins, so they are on M6, which runs over the macros.
proc bus_ports {names} {
  set ports {}
  foreach name $names {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[\\d+\\\])?$" [$bterm getName]]} { lappend ports [$bterm getName] }
    }
  }
  return $ports
}

proc place_west {ports start step} {
  set y $start
  foreach port $ports {
    set track [expr {round(($y - 0.016) / 0.064) * 0.064 + 0.016}]
    place_pin -pin_name $port -layer M6 -location [list 0.0 $track] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set west_pitch 0.256
set below [bus_ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pslverr apb_pready apb_prdata}]
set above [bus_ports {rst_n dly_valid dly_sync dly_word scan_en test_mode scan_in}]
set clock_y [expr {round(($clock_y - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M6 -location [list 0.0 $clock_y] -force_to_die_boundary
place_west $below [expr {$clock_y - $west_pitch}] [expr {-$west_pitch}]
place_west $above [expr {$clock_y + $west_pitch}] $west_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# REPORT
set report [open $results/2_floorplan.txt w]
puts $report [format "top cells %.1f um2, scan twins %+.1f um2" $cell_area $scan_growth]
puts $report [format "region width %.3f um: %.3f for the cells at %.0f%%, %.3f for the macro row" \
  $region_width $width_for_cells [expr {100 * $utilization}] $width_for_macros]
puts $report [format "tile %.3f x %.3f um, column pitch %.3f um, row pitch %.3f um" \
  $tile_width $tile_height $column_pitch $row_pitch]
puts $report [format "channels %.3f um between columns, %.3f um between rows" $column_channel $central_channel]
if {$banks == 2} {
  puts $report [format "macro pairs at %s um, strap pair at %.3f um on a pitch of %.3f um, strip %.3f um" \
    [join [lmap pair $pair_x {format "%.3f/%.3f" {*}$pair}] ", "] $strap $m7_pitch [expr {$region_width - $macro_row_width}]]
}
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
close $report

write_db $results/2_floorplan.odb
