# the floorplan step and the repair after placement do not bar the cells themselves
set_dont_use $::env(DONT_USE_CELLS)
