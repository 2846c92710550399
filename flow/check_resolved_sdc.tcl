# Read a resolved hand-off SDC as an integrator's timer would: a fresh session without the sign-off
# installation, in which any SDC line that sources another file stops the load. Prints the worst
# setup and hold slack (ps) at the corner, for flow/resolved_sdc.py to compare with sign-off's.
#
# RESOLVED_LIBS      Liberty files of the corner, cells first and macros last
# RESOLVED_NETLISTS  the level's routed netlist (the top reads its slices by their views)
# RESOLVED_TOP       the level's module
# RESOLVED_SPEF      the sign-off extraction of the level
# RESOLVED_SDC       the one SDC file to read

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "resolved sdc check: cannot read $path"
  }
}

# no file may be sourced from the SDC: the integrator has no procedure file
rename source ::resolved_source_refused
proc source {args} {
  error "resolved sdc check: the SDC sources [lindex $args end], which an integrator does not have"
}

foreach lib $::env(RESOLVED_LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(RESOLVED_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
if {![link_design $::env(RESOLVED_TOP)]} {
  error "resolved sdc check: $::env(RESOLVED_TOP) does not link"
}

need_file $::env(RESOLVED_SDC)
read_sdc $::env(RESOLVED_SDC)
need_file $::env(RESOLVED_SPEF)
read_spef $::env(RESOLVED_SPEF)

puts "resolved sdc check: [llength [all_clocks]] clocks, [llength [all_registers]] registers"
puts "resolved sdc check: worst setup slack [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "resolved sdc check: worst hold slack [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
