# no cell stands in the column channel (its blockage is hard), so its row segments go, and with them
# their taps and end caps; the taps of the rows that cross it lose the ones inside it
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}

proc inside {box channel} {
  expr {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax]
        && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]}
}

set cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIXED" && [$inst getPlacementStatus] ne "LOCKED"} continue
  if {[[$inst getMaster] isBlock]} continue
  foreach channel $channels {
    if {[inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
      incr cells
      break
    }
  }
}
set rows 0
foreach row [$block getRows] {
  foreach channel $channels {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr rows
      break
    }
  }
}
puts "column channel: $cells taps and end caps and $rows row segments removed"
