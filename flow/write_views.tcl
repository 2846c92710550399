foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::slice_views 1

# a routed slice is timed through its tree on extracted wires, a placed one on estimates
if {[info exists ::env(VIEW_ROUTED)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# one corner a session, so that every view keeps its own clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
