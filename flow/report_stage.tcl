# slow and fast corners, clocks propagated through the built tree
define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# wires estimated from placement before routing, extracted after it
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

puts "wns [worst_slack -max -corner slow]"
puts "tns [total_negative_slack -max]"
puts "hold_slow [worst_slack -min -corner slow]"
puts "hold [worst_slack -min -corner fast]"
report_design_area
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_cell_usage
