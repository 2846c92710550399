lassign $argv top out
set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# registers pair by name with the RTL, so later checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v
