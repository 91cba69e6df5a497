source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb

# TAPS
# A tap every 25 um in each row, staggered between rows, keeps every cell well inside the
# kit's 30 um to a tap of its well. The same cell closes the ends of the rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, vertical M5 straps in pairs every 2.7 um and horizontal
# M6 straps in pairs every 5.4 um (20 rows). The M6 straps are the supply pins, which the top's
# M7 straps cross. The 18 nm rails are the weak part of the grid, so the M5 pairs stand close:
# at 5.4 um the rails under the clock tree's root buffers dropped 0.7%, against 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# pdngen drops a few VSS vias at the outermost rails (PDN-0195). Both nets must still be in one
# piece, or the stage fails here.
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]

# SUPPLY PINS
# The rails end on the west and east die edges, and the grid makes pin shapes of those ends.
# The M6 straps alone are the supply pins, so that the top joins the tile on M6 only.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        odb::dbBox_destroy $box
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
}

# REPORT
set dbu [$block getDefUnits]
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $results/3_pdn.txt w]
puts $report [format "taps %d, cells and taps %.1f um2 over a core of %.1f um2 (%.1f%%, before the scan swap)" \
  $taps $area $core_area [expr {100.0 * $area / $core_area}]]
close $report

write_db $results/3_pdn.odb
