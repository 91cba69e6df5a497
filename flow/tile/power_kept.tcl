# CELLS THAT KEEP THEIR MASTERS
# The clock tree keeps the insertion delay that the top is balanced to, but for the leaf
# measure. Cells on paths from or to the tile's ports keep their delays, so that the tile's
# timing views, and with them the top's timing, stay as in release 1.0. The scan enable and
# test mode reach every register, so only their buffers are kept.
proc is_register {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  return [expr {$cell ne "" && [get_property $cell is_sequential]}]
}
set kept [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match clkbuf* $name] || [string match ICG* $master]} {
    dict set kept $name clock
  }
}

set port_registers {}
set front {}
foreach port [get_ports -filter "direction==output"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==output"] {
    lappend front [get_cells -of_objects $pin]
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set name [get_full_name $inst]
    if {[dict exists $kept $name]} continue
    dict set kept $name port
    if {[is_register $inst]} {
      lappend port_registers $inst
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend next [get_cells -of_objects $driver]
      }
    }
  }
  set front $next
}

set front {}
foreach port [get_ports -filter "direction==input"] {
  set port_name [get_full_name $port]
  if {$port_name eq "clk"} continue
  set stop_at_registers [expr {$port_name in {scan_en test_mode}}]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
    lappend front [list [get_cells -of_objects $pin] $stop_at_registers]
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry inst static
    set name [get_full_name $inst]
    if {[dict exists $kept $name]} continue
    if {[is_register $inst]} {
      if {!$static} {
        dict set kept $name port
        lappend port_registers $inst
      }
      continue
    }
    dict set kept $name port
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend next [list [get_cells -of_objects $load] $static]
      }
    }
  }
  set front $next
}
# A register's clock pin loads its leaf of the tree, and an RVT flop's is lighter. Registers
# that share a leaf with a register on a port path keep their masters, so that the port
# registers' clock arrivals stay as they are.
set port_leaves {}
foreach inst $port_registers {
  foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set port_leaves [get_full_name $net] 1 }
  }
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $kept $name] || ![is_register $inst]} continue
  foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $port_leaves [get_full_name $net]]} { dict set kept $name leaf }
  }
}
set kept_leaf [llength [lsearch -all [dict values $kept] leaf]]
set kept_clock [llength [lsearch -all [dict values $kept] clock]]
set kept_port [llength [lsearch -all [dict values $kept] port]]
