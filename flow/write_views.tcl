foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::slice_views 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that every view keeps its own clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
