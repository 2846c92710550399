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

# the reset synchronizers' scan-mode bypasses stay as their kit cells, so that case analysis on
# scan_mode stops the reset pins at the AO22; a bypass whose output nothing reads is left to go
set scan_mux_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_L || ref_name == INVx1_ASAP7_75t_L"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_fanout -from $output -endpoints_only]] > 0} {
    lappend scan_mux_cells $cell
  }
}
if {[llength $scan_mux_cells] > 0} {
  set_dont_touch $scan_mux_cells
}
puts "scan mux cells kept: [llength $scan_mux_cells]"

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# nets that a later change in the metal layers connects to stay whole, with their names
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

# where SYNTH_CLOCK_GATE names a clock gate, register enables become clock gates of that cell, with up
# to SYNTH_CLOCK_GATE_MAX_BITS registers behind one, and those named in SYNTH_CLOCK_GATE_EXCEPT (the
# registers on the ports' paths, which stay at the tree's mean arrival) keep their multiplexers. The
# gates' test enable is tied low here and joins scan_en in layout.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) \
    -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v
