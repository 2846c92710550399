# worst setup slack at the slow corner and hold slack at the fast one over the output pins of each
# class of cell_breakdown.py, on the routed level with its extracted parasitics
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
read_spef -corner slow $::env(REPORT_SLOW_SPEF)
read_spef -corner fast $::env(REPORT_FAST_SPEF)
puts "wns [worst_slack -max -corner slow]"
puts "hold [worst_slack -min -corner fast]"

source $::env(REPORT_CLASSES)
set out [open $::env(REPORT_TABLE) w]
puts $out "class\tsetup_ps\thold_ps"
dict for {name members} $classes {
  set setup INF
  set hold INF
  foreach member $members {
    foreach pin [get_pins -quiet -of_objects [get_cells $member] -filter "direction == output"] {
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {$late ne "INF" && ($setup eq "INF" || $late < $setup)} {
        set setup $late
      }
      if {$early ne "INF" && ($hold eq "INF" || $early < $hold)} {
        set hold $early
      }
    }
  }
  puts $out "$name\t$setup\t$hold"
}
close $out
