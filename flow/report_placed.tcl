foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "wns [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "hold [worst_slack -min]"
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_cell_usage
