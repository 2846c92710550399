foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(RESET_TOP)

# a routed netlist comes with its parasitics and is timed on its clock tree
set routed [expr {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $::env(RESET_SPEF)
}
foreach sdc $::env(RESET_SDC) {
  source $sdc
}

# read again, because the port loads of the constraints reach no net that the timer has already reduced
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESET_SPEF)
}

set mode $::env(RESET_MODE)
set clear_only [expr {$::env(RESET_EXPECT) eq "clear_only"}]
set failures 0
set reported {}

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc slack_text {slack} {
  if {$slack > 1e20} {
    return unconstrained
  }
  return [format %.1f [sta::time_sta_ui $slack]]
}

set clear_pins {}
foreach pin [all_registers -async_pins] {
  dict set clear_pins [get_full_name $pin] 1
}
set bypass_pins [get_pins -quiet -hierarchical *_bypass.u_mux/Y]
puts "reset paths, mode $mode: [llength $bypass_pins] bypass cells"
if {[llength $bypass_pins] == 0} {
  fail "no bypass cell (*_bypass.u_mux) in the netlist"
}

foreach name $::env(RESET_PORTS) {
  set port [get_ports $name]

  # worst path to every endpoint, constrained or not
  set worst_at {}
  foreach end [find_timing_paths -from $port -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $worst_at $pin] || $slack < [dict get $worst_at $pin]} {
      dict set worst_at $pin $slack
    }
  }
  set ends [lsort -real -stride 2 -index 1 $worst_at]

  set kinds {}
  set listed 0
  set strays 0
  puts ""
  puts "$name: [dict size $worst_at] endpoints"
  puts [format "  %-62s %-20s %12s" endpoint kind "slack (ps)"]
  foreach {pin slack} $ends {
    if {[dict exists $clear_pins $pin]} {
      set kind "asynchronous clear"
    } elseif {[get_ports -quiet $pin] ne ""} {
      set kind "output port"
    } elseif {[get_property [get_cells -of_objects [get_pins $pin]] is_macro]} {
      set kind "macro pin"
    } else {
      set kind "data pin"
    }
    dict incr kinds $kind
    if {$clear_only || $listed < 10} {
      puts [format "  %-62s %-20s %12s" $pin $kind [slack_text $slack]]
      incr listed
    }
    if {$slack < 0} {
      fail "$name to $pin: slack [slack_text $slack]"
    }
    if {$clear_only && $kind ne "asynchronous clear"} {
      incr strays
    }
  }
  dict for {kind count} $kinds {
    puts [format "  %-20s %6d endpoints" $kind $count]
  }
  if {[dict size $worst_at] == 0} {
    fail "$name reaches no endpoint"
  } else {
    puts "  worst slack [slack_text [lindex $ends 1]]"
  }
  if {$strays > 0} {
    fail "$name reaches $strays endpoints that are no asynchronous clear"
  }

  # where the pin passes the bypass, every data pin that it reaches keeps its hold check
  if {!$clear_only} {
    set held {}
    foreach end [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      dict set held [get_full_name [$end pin]] [$end slack]
    }
    set unheld 0
    foreach {pin slack} $ends {
      if {[dict exists $clear_pins $pin] || [get_ports -quiet $pin] ne ""} continue
      if {![dict exists $held $pin]} {
        incr unheld
        if {$unheld <= 10} {
          fail "$name to $pin: no hold check"
        }
      } elseif {[dict get $held $pin] < 0} {
        fail "$name to $pin: hold slack [slack_text [dict get $held $pin]]"
      }
    }
    puts "  hold checks: [dict size $held] endpoints, $unheld data or macro pins without one"
    if {$unheld > 10} {
      fail "$name reaches [expr {$unheld - 10}] more data or macro pins without a hold check"
    }
  }

  if {[llength $bypass_pins] > 0} {
    set through [find_timing_paths -from $port -through $bypass_pins -path_delay max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1]
    puts "  paths through the bypass: [llength $through]"
    if {$clear_only && [llength $through] > 0} {
      fail "$name passes the bypass in mode $mode"
    }
  }

  lappend reported $port
}

# the worst path of each group in full
sta::redirect_file_begin $::env(RESET_REPORT)
foreach port $reported {
  report_checks -from $port -path_delay max -unconstrained -format full -digits 1
}
sta::redirect_file_end

if {$failures > 0} {
  puts "RESET PATHS FAIL: $failures failures in mode $mode"
  exit 1
}
puts "RESET PATHS PASS: mode $mode"
