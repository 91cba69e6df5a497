source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

read_db $results/5_place.odb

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
read_sdc $views/fjc_tile_view_[string tolower $corner].sdc

# The level above puts its own 5% derates on every arc of the view, so the view is written
# without them.
unset_timing_derate
estimate_parasitics -placement

# TIMING VIEW
set name fjc_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name fjc_tile $views/$name.lib

# ABSTRACT
# Layers M1 to M6 are closed over the whole tile, so the top routes over it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fjc_tile.lef
}
