source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN of the top becomes the SDFH of the same drive and threshold under
# its own name. The database swaps only masters with equal pins, so the flop
# is made anew and its nets joined again. SE goes to scan_en, and SI stays
# open until the chains are stitched. The reset synchronizers' flops have an
# asynchronous clear and no scan twin, and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $kind -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFFASRHQN* $kind] && [string match u_*_reset.*_stage* [$inst getName]]} {
    lappend kept [$inst getName]
  } elseif {[$master isSequential]} {
    error "[$inst getName] is a $kind, which has no scan twin"
  }
}

# REPORT
set report [open $results/4_scan.txt w]
puts $report "scan flops $swapped"
puts $report "unscanned reset synchronizer flops [llength $kept]: [lsort $kept]"
close $report

write_db $results/4_scan.odb
