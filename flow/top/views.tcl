source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

read_db $results/final.odb

# CONSTRAINTS FOR THE VIEW
# The timing model would count the input driver into every arc, clock included, so the view is
# written from a copy of the constraints without set_driving_cell. The level above puts its own
# 5% derates on every arc of the view, so the copy drops the design-wide derates too. The table
# macro's 10% stays, because it stands for the macro's typical-only timing.
set view_sdc $views/fjc_top_view_[string tolower $corner].sdc
set source [open $::env(SDC_FILE)]
set copy [open $view_sdc w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[string match set_driving_cell* $line]} continue
  if {[string match set_timing_derate* $line] && ![string match {*get_lib_cells*} $line]} continue
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $results/final.spef

# TIMING VIEW
set name fjc_top_[string tolower $corner]
write_timing_model -library_name $name -cell_name fjc_top $views/$name.lib

# ABSTRACT
# Layers M1 to M9 are closed over the whole block. The M9 obstruction is then cut back to the
# bands between the supply straps, which are the supply pins that the chip's grid lands on.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fjc_top.lef

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bands {}
  set low [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low > $low} { lappend bands [list $low $strap_low] }
    set low [expr {max($low, $strap_high)}]
  }
  if {$low < [$die xMax]} { lappend bands [list $low [$die xMax]] }

  set rects [lmap band $bands {
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([lindex $band 0]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([lindex $band 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
  }]
  set file [open $views/fjc_top.lef]
  set lef [read $file]
  close $file
  set whole {(\n    LAYER M9 ;\n)\s*RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;}
  if {[llength $straps] == 0 || [regsub $whole $lef "\\1[join $rects \n]" lef] != 1} {
    error "the abstract has no M9 straps or no single M9 obstruction to cut back"
  }
  set file [open $views/fjc_top.lef w]
  puts -nonewline $file $lef
  close $file
}
