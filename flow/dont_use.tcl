# the floorplan step and the repair after placement do not bar the cells themselves
set_dont_use $::env(DONT_USE_CELLS)

# nets that a later change in the metal layers connects to keep their names and their drivers, which
# the repairs would otherwise restructure or rename
if {[info exists ::env(DSV_KEEP_NETS)]} {
  foreach name $::env(DSV_KEEP_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "no driven net $name to keep"
    }
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
}
