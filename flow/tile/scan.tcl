source [file dirname [info script]]/setup.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_enable [[$block findBTerm test_mode] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name. The
# database swaps only masters with equal pins, so the flop is made anew, its nets are joined
# again and it rejoins its placement group. SE goes to scan_en, and SI stays open until the
# chains are stitched after placement. A flop of any other kind has no twin, and stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $kind -> drive vt]} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
  } elseif {[string match ICG* $kind]} {
    if {[[$inst findITerm SE] getNet] ne $test_enable} {
      error "clock gate [$inst getName] has its test enable off test_mode"
    }
  } elseif {[$master isSequential]} {
    error "[$inst getName] is a $kind, which has no scan twin"
  }
}

# REPORT
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $results/4_scan.txt w]
puts $report [format "scan flops %d, cells and taps %.1f um2 over a core of %.1f um2 (%.1f%%)" \
  $swapped $area $core_area [expr {100.0 * $area / $core_area}]]
close $report

write_db $results/4_scan.odb
