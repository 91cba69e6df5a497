source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/8_route.odb

# FILL
# Every gap in the rows is filled, decaps first, so that the wells and implants run unbroken.
# The filler takes each gap's threshold from its neighbours, so all three flavours are offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING CHECK
# The fill is checked against the routed wires before anything is written.
drt::check_drc -output_file $results/9_final_drc.rpt
set drc_file [open $results/9_final_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set report [open $results/9_final.txt w]
puts $report "routing violations after fill $drc_violations"
close $report
if {$drc_violations > 0} {
  error "$drc_violations routing violations after fill, see 9_final_drc.rpt"
}

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v
