source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb

# ROWS AND TAPS
# Rows are cut around the tiles and macros with their halo. A tap every 25 um,
# and one at each end of every row piece, keeps the cells of the short rows in
# the channels within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCHES
# Nine M7 pairs repeat exactly over each tile column, 111 M7 tracks apart, so
# every tile meets the same straps. One pair stands in the middle of each
# channel between columns, 23 tracks from strap to strap, so that the short
# rows there reach both supplies and no via stack stands beside a tile's M4
# pins. With the straps half a pitch apart, the snap widened the pitch to 112
# tracks, and the straps drifted 0.576 um a column onto the tiles' edges. M8
# and M9 carry power alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fjc_tile"} {
    lappend columns [[$inst getBBox] xMin]
    set tile_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
set columns [lsort -integer -unique $columns]
set column_pitch [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set m7_pitch [expr {$column_pitch / 9}]
set m7_width 0.544
set m7_step [expr {23 * 0.064}]
set m7_spacing [expr {$m7_step - $m7_width}]
set channel_middle [expr {double([lindex $columns 1]) / $dbu - ($column_pitch - $tile_width) / 2}]
set m7_offset [expr {fmod($channel_middle - ($m7_step + $m7_width) / 2, $m7_pitch)}]
set mesh_pitch 10.8

# CORE GRID
# The rails of the top's rows drop straight onto the M7 straps, which leaves
# M3 to M6 to the signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 pass V6, whose default arrays stand closer
# than the 45 nm that the rules ask, so their cuts are spread as well.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Default M8 to M9 arrays fail the wire checks of the GDS, so the cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The M7 straps land on the tiles' M6 supply pins. Default V6 arrays stand
# 34 nm apart against the 45 nm that the rules ask, so the cuts are spread.
define_pdn_grid -name tiles -macro -cells fjc_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# TABLE MACROS
# The macros' M4 supply bars join the M7 straps through stacked vias.
define_pdn_grid -name table -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# SUPPLY PINS
# The rows, rails and M8 straps run to the die's edge, where the grid generator
# would make pins of them as well. The pins are drawn here instead, over the
# whole length of every M9 strap, so that the supplies enter on M9 alone.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "$net_name has no M9 strap for its pins"
  }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

# CHANNEL STRAPS
# Each channel between columns must hold one VDD and one VSS strap, both at
# least 1 um from the tiles.
set margin [expr {round(1.0 * $dbu)}]
set tile_dbu [expr {round($tile_width * $dbu)}]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  set low [expr {$west + $tile_dbu}]
  foreach net_name {VDD VSS} {
    set inside 0
    set near 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMax] <= $low || [$box xMin] >= $east} continue
        if {[$box xMin] >= $low + $margin && [$box xMax] <= $east - $margin} { incr inside } else { incr near }
      }
    }
    if {$inside == 0 || $near > 0} {
      error [format "channel at %.3f um: %d %s straps inside, %d within 1 um of a tile" \
        [expr {double($low) / $dbu}] $inside $net_name $near]
    }
  }
}

# TABLE MACRO BARS
# No M7 strap may cross the end of a table macro's M4 supply bars, which lie
# 0.048 um inside its edges. The clipped stack there breaks the M5 width rule.
set bar_inset [expr {round(0.048 * $dbu)}]
set bar_margin [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  foreach bar_end [list [expr {[$box xMin] + $bar_inset}] [expr {[$box xMax] - $bar_inset}]] {
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M7"} continue
          if {[$strap yMax] < [$box yMin] || [$strap yMin] > [$box yMax]} continue
          if {[$strap xMin] < $bar_end + $bar_margin && [$strap xMax] > $bar_end - $bar_margin} {
            error [format "%s strap at %.3f um crosses the supply bars' end of %s at %.3f um" $net_name \
              [expr {double([$strap xMin]) / $dbu}] [$inst getName] [expr {double($bar_end) / $dbu}]]
          }
        }
      }
    }
  }
}

# ROW ENDS
# In the long-table derivative no M7 strap may cross the end of a row piece in the top region
# either, since the clipped stack there broke M5.W.3 in run long-r01 (48 markers at the macros'
# halos). The block's pin channel has a strap over such an end (VDD at 14.544 um over the end at
# 14.526 um), but its stacks there keep all seven cuts, and neither the block's grid nor the
# grade's holds a clipped stack, so their grids stay as released.
if {[info exists ::env(TABLE_BANKS)] && $::env(TABLE_BANKS) == 2} {
  set die [$block getDieArea]
  set m7_straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M7"} continue
        lappend m7_straps [list $net_name [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax]]
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach row_end [list [$box xMin] [$box xMax]] {
      if {$row_end <= [$die xMin] || $row_end >= [lindex $columns 0]} continue
      foreach strap $m7_straps {
        lassign $strap net_name x_min x_max y_min y_max
        if {$y_max < [$box yMin] || $y_min > [$box yMax]} continue
        if {$x_min < $row_end + $bar_margin && $x_max > $row_end - $bar_margin} {
          error [format "%s strap at %.3f um crosses the end of row %s at %.3f um" $net_name \
            [expr {double($x_min) / $dbu}] [$row getName] [expr {double($row_end) / $dbu}]]
        }
      }
    }
  }
}

# REPORT
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
set report [open $results/3_pdn.txt w]
puts $report [format "taps %d, M7 strap pitch %.3f um from %.3f um, M8 and M9 pitch %.3f um" $taps $m7_pitch $m7_offset $mesh_pitch]
close $report

write_db $results/3_pdn.odb
