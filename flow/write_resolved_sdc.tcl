# Write a level's constraints resolved for hand-off: the routed netlist is read at one corner with
# the sign-off extraction's parasitics, the level's SDC files of one mode are read after the clock
# tree is marked as built, the clocks are propagated, and the constraints are written back with
# every port delay as a plain number against the register clock pin that it counts from.
#
# RESOLVED_LEFS      technology, cell and macro LEFs
# RESOLVED_LIBS      Liberty files of the corner, cells first and macros last
# RESOLVED_NETLISTS  the level's routed netlist (the top reads its slices by their views)
# RESOLVED_TOP       the level's module
# RESOLVED_SPEF      the sign-off extraction of the level at the corner
# RESOLVED_SDC       the mode's SDC files, in the order that sign-off reads them
# RESOLVED_OUT       the resolved SDC to write

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "resolved sdc: cannot read $path"
  }
}

foreach lef $::env(RESOLVED_LEFS) {
  need_file $lef
  read_lef $lef
}
foreach lib $::env(RESOLVED_LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(RESOLVED_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $::env(RESOLVED_TOP)

need_file $::env(RESOLVED_SPEF)
read_spef $::env(RESOLVED_SPEF)

# the tree is built, so the port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
foreach sdc $::env(RESOLVED_SDC) {
  need_file $sdc
  source $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# a load set after the parasitics is timed wrongly until they are read again
read_spef $::env(RESOLVED_SPEF)

file mkdir [file dirname $::env(RESOLVED_OUT)]
write_sdc -no_timestamp -digits 6 $::env(RESOLVED_OUT)
puts "resolved sdc: worst setup slack [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "resolved sdc: worst hold slack [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
