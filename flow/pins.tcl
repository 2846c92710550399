source $::env(FLOORPLAN_DIR)/pin_order.tcl

proc port_bits {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports "$name\[*\]"]
  }
  return [lsort -dictionary [lmap port $ports {get_name $port}]]
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($micron)}]

# each group spread evenly over its span, in the written order, layers taken in turn
foreach group $pin_order {
  lassign $group edge begin end names
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  set pitch [expr {($end - $begin) / [llength $bits]}]
  if {$edge eq "top"} {
    set layers $::env(PIN_LAYERS_V)
  } else {
    set layers $::env(PIN_LAYERS_H)
  }
  set index 0
  foreach bit $bits {
    set along [expr {$begin + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "top"} {
      set location [list $along $die_top]
    } else {
      set location [list 0 $along]
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
