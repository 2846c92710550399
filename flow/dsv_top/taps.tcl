# the channels hold no cells, so the taps and end caps of their rows go
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  foreach channel $channels {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax]
        && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "taps removed from the channels: $removed"
