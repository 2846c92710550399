source $::env(FLOORPLAN_DIR)/floorplan.tcl

# each bank's wrapper name is part of its instance name
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  set name [get_full_name $bank]
  regexp {(u_depth_bank[0-3]|u_stencil_bank)} $name -> wrapper
  lassign $macro_place($wrapper) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
