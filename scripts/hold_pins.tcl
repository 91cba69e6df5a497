source [file dirname [info script]]/flat_session.tcl

# TILE INPUTS ON SHORT HOLD PATHS
# A path below the floor that ends in a tile and enters it from outside gives the tile pin where
# it enters, and the top's buffer goes in front of that pin. Paths that stay in one tile, or end
# at the top, have no such pin and are listed apart.
set floor $::env(HOLD_FLOOR)
set ends [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
set pins [dict create]
set unmended {}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![regexp {^(u_tile_\d+)/} $endpoint -> tile]} {
    lappend unmended [list $endpoint $slack]
    continue
  }
  set points [get_property $end points]
  set entry ""
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {![string match $tile/* [get_full_name $pin]]} break
    set entry $pin
  }
  if {$index < 0} {
    lappend unmended [list $endpoint $slack]
    continue
  }

  # The entry pin's net inside the tile is the port's own net.
  set net [get_full_name [get_nets -of_objects $entry]]
  set port [string range $net [string length $tile/] end]
  if {![string match $tile/* $net] || [sta::find_pin $tile/$port] eq "NULL"} {
    abandon "the path to $endpoint enters $tile at [get_full_name $entry], whose net $net is no port of the tile"
  }
  set key "$tile $port"
  if {![dict exists $pins $key] || $slack < [lindex [dict get $pins $key] 0]} {
    dict set pins $key [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
  }
}

# REPORT
set table [open $::env(HOLD_PINS) w]
puts $table [join {tile port slack startpoint endpoint} \t]
foreach key [lsort [dict keys $pins]] {
  lassign [dict get $pins $key] slack startpoint endpoint
  puts $table [join [list {*}$key [format %.2f $slack] $startpoint $endpoint] \t]
}
close $table
foreach item $unmended {
  puts [format "HOLD PINS: %s at %.2f ps is not behind a tile pin" {*}$item]
}
puts [format "HOLD PINS %s_%s: %d tile pins below %s ps, %d other endpoints" $mode [string tolower $corner] \
  [dict size $pins] $floor [llength $unmended]]
