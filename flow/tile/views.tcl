source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

read_db $results/final.odb

# CONSTRAINTS FOR THE VIEW
# The timing model would count the input driver into every arc, clock included, so the view is
# written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $views/fjc_tile_view_[string tolower $corner].sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/fjc_tile_view_[string tolower $corner].sdc

# The level above puts its own 5% derates on every arc of the view, so the view is written
# without them.
unset_timing_derate
read_spef $results/final.spef

# TIMING VIEW
set name fjc_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name fjc_tile $views/$name.lib

# INSERTION DELAY
set report [open $views/fjc_tile_clock_[string tolower $corner].txt w]
puts $report [format "%s: mean clock arrival at the flops %.1f ps" $corner [mean_clock_arrival clk]]
close $report
report_clock_latency -digits 1 >> $views/fjc_tile_clock_[string tolower $corner].txt

# ABSTRACT
# Layers M1 to M6 are closed over the whole tile, so the top routes over it on M7 only. The M6
# obstruction is then cut back to the bands between the supply straps, which are the supply
# pins that the top's M7 straps drop onto.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fjc_tile.lef

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set bands {}
  set low [$die yMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low > $low} { lappend bands [list $low $strap_low] }
    set low [expr {max($low, $strap_high)}]
  }
  if {$low < [$die yMax]} { lappend bands [list $low [$die yMax]] }

  set rects [lmap band $bands {
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([lindex $band 0]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]
  }]
  set file [open $views/fjc_tile.lef]
  set lef [read $file]
  close $file
  set whole [format {(\n    LAYER M6 ;\n)\s*RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;}]
  if {[regsub $whole $lef "\\1[join $rects \n]" lef] != 1} {
    error "the abstract has no single M6 obstruction to cut back"
  }
  set file [open $views/fjc_tile.lef w]
  puts -nonewline $file $lef
  close $file
}
