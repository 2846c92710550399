source $::env(FLOORPLAN_DIR)/floorplan.tcl

# slices in the 2x2 array under the band
foreach block [get_cells -hierarchical -filter "ref_name == dsv_slice"] {
  set name [get_full_name $block]
  lassign $macro_place($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# metadata SRAMs at the east end of the band, unrotated
foreach way [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set name [get_full_name $way]
  regexp {u_meta_way[01]} $name wrapper
  lassign $macro_place($wrapper) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# soft blockages keep the top's logic out of the channels between the slices, whose mouths
# overflowed in global routing once the placer had filled them; buffers may still go there
set block [ord::get_db_block]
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

set column [odb::dbBlockage_create $block $column_left [$core yMin] $column_right $slices_top]
$column setSoft
set row [odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] $row_top]
$row setSoft
