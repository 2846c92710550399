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
