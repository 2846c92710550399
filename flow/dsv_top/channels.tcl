# No cell stands in the channels between the slices. Buffers that the repairs had put there tied the
# far slices' buses to the row channel, whose west mouth then overflowed; the wires to the south
# slices now come down over the north ones on M7 and drop into the channel above their pins.
# Only the nets into both south slices and neither north one run along the row channel, each from a
# repeater halfway between its two pins, in a bay of rows kept for these repeaters
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set left_edges {}
set right_edges {}
set lower_edges {}
set upper_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsv_slice"} continue
  set box [$inst getBBox]
  lappend left_edges [$box xMin]
  lappend right_edges [$box xMax]
  lappend lower_edges [$box yMin]
  lappend upper_edges [$box yMax]
}
set core [$block getCoreArea]
set column_left [lindex [lsort -integer $right_edges] 0]
set column_right [lindex [lsort -integer $left_edges] end]
set row_bottom [lindex [lsort -integer $upper_edges] 0]
set row_top [lindex [lsort -integer $lower_edges] end]
set slices_top [lindex [lsort -integer $upper_edges] end]
set south_y [lindex [lsort -integer $lower_edges] 0]
set strip_top [expr {$slices_top + round($::env(DSV_STRIP) * $micron)}]

# nets for the row channel, and the point halfway between their two pins
set row_channel_nets {}
foreach net [$block getNets] {
  set loads {}
  set middle 0
  set north 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dsv_slice"} continue
    if {[[$inst getBBox] yMin] == $south_y} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      incr middle $x
    } else {
      incr north
    }
  }
  if {[llength $loads] == 2 && $north == 0} {
    lappend row_channel_nets [list [expr {$middle / 2}] [$net getName] $loads]
  }
}
set row_channel_nets [lsort -integer -index 0 $row_channel_nets]

# the bay: rows at the middle of the row channel, over the span of the repeaters' places, with taps
# at their ends and at most 20 um apart
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set channel_middle [expr {($row_bottom + $row_top) / 2}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    lappend channel_rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $channel_middle)}] [$box yMin] \
      [$row getOrient] $row]
  }
}
set margin [expr {round(1.5 * $micron)}]
set bay_left [expr {([lindex $row_channel_nets 0 0] - $margin) / $site_width * $site_width}]
set bay_right [expr {([lindex $row_channel_nets end 0] + $margin) / $site_width * $site_width}]
set bay_sites [expr {($bay_right - $bay_left) / $site_width}]
set tap_step [expr {round(20 * $micron) / $site_width * $site_width}]
set tap_places {}
for {set x $bay_left} {$x < $bay_right - $tap_step} {incr x $tap_step} {
  lappend tap_places $x
}
lappend tap_places [expr {$bay_right - [$tap getWidth]}]

# every row of the row channel goes with its taps; the bay's rows come back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$tap getName]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    odb::dbInst_destroy $inst
  }
}
set bay_bottom $row_top
set bay_top $row_bottom
set slots {}
foreach entry [lrange [lsort -integer -index 0 $channel_rows] 0 [expr {$::env(DSV_BAY_ROWS) - 1}]] {
  lassign $entry distance y orient
  set bay_bottom [expr {min($bay_bottom, $y)}]
  set bay_top [expr {max($bay_top, $y + [$repeater getHeight])}]
  odb::dbRow_create $block BAY_ROW_$y $site $bay_left $y $orient HORIZONTAL $bay_sites $site_width
  foreach x $tap_places {
    set inst [odb::dbInst_create $block $tap BAY_TAP_${y}_$x]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  set x [expr {$bay_left + [$tap getWidth]}]
  foreach next [lrange $tap_places 1 end] {
    while {$x + [$repeater getWidth] <= $next} {
      lappend slots [list $x $y $orient]
      incr x [$repeater getWidth]
    }
    set x [expr {$next + [$tap getWidth]}]
  }
}
foreach entry $channel_rows {
  odb::dbRow_destroy [lindex $entry 3]
}

# repeaters at the free places nearest their own, fixed and left alone by the repairs
if {[llength $slots] < [llength $row_channel_nets]} {
  error "the bay holds [llength $slots] repeaters, [llength $row_channel_nets] needed"
}
set slots [lsort -integer -index 0 $slots]
foreach entry $row_channel_nets {
  lassign $entry middle name loads
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $slots]} {incr index} {
    set distance [expr {abs([lindex $slots $index 0] + [$repeater getWidth] / 2 - $middle)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $slots $best] x y orient
  set slots [lreplace $slots $best $best]
  set buffer [insert_buffer -buffer_cell [$repeater getName] -load_pins $loads -buffer_name row_repeater \
    -net_name row_channel]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# rows under the strip along the band's south edge go with their taps
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $slices_top && [$box yMax] <= $strip_top} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$tap getName]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $slices_top && [$box yMax] <= $strip_top} {
    odb::dbInst_destroy $inst
  }
}

# hard blockages over the channels but the bay, and no taps under them
set blockages [list \
  [list $column_left [$core yMin] $column_right $slices_top] \
  [list [$core xMin] $row_bottom $column_left $row_top] \
  [list $column_right $row_bottom $bay_left $row_top] \
  [list $bay_right $row_bottom [$core xMax] $row_top] \
  [list $bay_left $row_bottom $bay_right $bay_bottom] \
  [list $bay_left $bay_top $bay_right $row_top]]
foreach area $blockages {
  lassign $area x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$tap getName]} continue
  set box [$inst getBBox]
  foreach area $blockages {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts [format "row channel: %d nets from repeaters in a bay at x %.2f to %.2f um, y %.2f to %.2f um; %d taps removed" \
  [llength $row_channel_nets] [expr {$bay_left / double($micron)}] [expr {$bay_right / double($micron)}] \
  [expr {$bay_bottom / double($micron)}] [expr {$bay_top / double($micron)}] $removed]
