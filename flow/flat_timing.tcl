proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "flat timing: cannot read $path"
  }
}

set began [clock milliseconds]

# one corner a session, setup at the slow corner and hold at the fast one
set corner $::env(FLAT_CORNER)
if {$corner eq "slow"} {
  set check setup
  set delay max
} elseif {$corner eq "fast"} {
  set check hold
  set delay min
} else {
  error "flat timing: corner $corner is neither slow nor fast"
}

# cells and macros of the corner
foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  read_liberty $lib
}

# the top's netlist first, then the slice's, without which the slices link to its view
set netlists $::env(FLAT_NETLISTS)
foreach netlist $netlists {
  need_file $netlist
  read_verilog $netlist
}

# the top is laid out against the slice's views, so a slice netlist newer than the top's would mix two
# builds of the slice
if {[llength $netlists] > 1 && [file mtime [lindex $netlists 1]] > [file mtime [lindex $netlists 0]]} {
  error "flat timing: [lindex $netlists 1] is newer than [lindex $netlists 0], whose layout then used an older slice"
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "flat timing: $::env(FLAT_TOP) does not link; a cell is in no library or netlist"
}

# every copy of the slice is named, and each is either a netlist (flat) or a view
set slices $::env(FLAT_SLICES)
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
set flat [expr {$slice_spef ne ""}]
set first [get_cells -quiet [lindex $slices 0]]
if {[llength $first] != 1} {
  error "flat timing: the top has no instance [lindex $slices 0]"
}
set slice_cell [get_property $first ref_name]
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $slice_cell" *] { get_full_name $cell }]]
if {$copies ne [lsort $slices]} {
  error "flat timing: the top holds the copies {$copies} of $slice_cell, not {$slices}"
}
foreach slice $slices {
  if {[get_property [get_cells $slice] is_hierarchical] != $flat} {
    error "flat timing: $slice is linked [expr {$flat ? {to a view} : {to a netlist}}]"
  }
}

# parasitics of the top, then of each copy of the slice below its instance
need_file $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_TOP_SPEF)
if {$flat} {
  need_file $slice_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# a driver without parasitics counts only where its net has a load, since an unconnected output or
# a dangling net has nothing to time
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers -1
set partial -1
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set drivers $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } else {
    set driver [get_pins -quiet $line]
    if {![llength $driver]} {
      set driver [get_ports -quiet $line]
    }
    if {[llength $driver] != 1} {
      error "flat timing: unread line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads {}
    if {$net ni {"" NULL}} {
      set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] $line]
    }
    if {[llength $loads]} {
      lappend unannotated $line
    } else {
      incr dangling
    }
  }
}
if {$drivers < 0 || $partial < 0} {
  error "flat timing: the annotation report lacks its counts"
}
puts "parasitics: $drivers drivers unannotated, $dangling of them without a load, $partial partly annotated"
puts "unannotated nets with a load: [llength $unannotated] (limit $::env(FLAT_UNANNOTATED_LIMIT))"
foreach pin [lrange $unannotated 0 19] {
  puts "  $pin"
}
if {[llength $unannotated] + $partial > $::env(FLAT_UNANNOTATED_LIMIT)} {
  error "flat timing: [llength $unannotated] unannotated and $partial partly annotated nets"
}

# the top's constraints against the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# port delays count from the register nearest the mean clock arrival, which in a flat run may lie
# inside a slice
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set options [at_mean_arrival [get_name $clock]]
    if {[dict exists $options -reference_pin]} {
      puts "port delays of [get_name $clock] count from [get_full_name [dict get $options -reference_pin]]"
    }
  }
}

# the top's constraints derate only its own SRAMs, so the slice's banks, which also have a typical
# view only, get the doubled derate of the slice's constraints here
if {$flat} {
  set banks [get_lib_cells $::env(FLAT_SLICE_MACROS)]
  set_timing_derate -early 0.90 -cell_delay $banks
  set_timing_derate -late 1.10 -cell_delay $banks
}

# the worst path to every endpoint is sorted by the pins that it passes, so a path that leaves a
# slice and comes back into it through the top counts as crossing the boundary
proc place_of {pin slices} {
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

proc group_of {end slices} {
  set places {}
  foreach point [get_property $end points] {
    dict set places [place_of [$point pin] $slices] 1
  }
  if {[dict size $places] > 1} {
    return boundary
  }
  return [expr {[dict keys $places] eq "top" ? "top" : "slice"}]
}

set groups {slice boundary top}
foreach group $groups {
  set ends($group) {}
}
set started [clock milliseconds]
foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  set group [group_of $end $slices]
  lappend ends($group) [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
}
puts "paths found in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# figures by group
set figures [dict create corner $corner check $check flat $flat]
puts ""
puts [format "%-9s %-5s %9s %10s %9s %8s" group check worst tns endpoints failing]
foreach group [concat $groups all] {
  if {$group eq "all"} {
    set items [lsort -real -index 0 [concat $ends(slice) $ends(boundary) $ends(top)]]
  } else {
    set items $ends($group)
  }
  set tns 0.0
  set failing 0
  foreach item $items {
    set slack [lindex $item 0]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set worst [expr {[llength $items] ? [lindex $items 0 0] : "none"}]
  dict set figures $group worst $worst
  dict set figures $group tns $tns
  dict set figures $group endpoints [llength $items]
  dict set figures $group failing $failing
  if {$worst eq "none"} {
    puts [format "%-9s %-5s %9s %10.1f %9d %8d" $group $check none $tns 0 0]
  } else {
    puts [format "%-9s %-5s %9.1f %10.1f %9d %8d" $group $check $worst $tns [llength $items] $failing]
  }
}

# a flat run must see paths of every group, and a run on the views none inside a slice
foreach group $groups {
  set count [dict get $figures $group endpoints]
  if {$count == 0 && ($flat || $group ne "slice")} {
    error "flat timing: no $check path $group"
  }
  if {$count > 0 && !$flat && $group eq "slice"} {
    error "flat timing: $count paths inside a slice view"
  }
}

# a few of the worst paths of each group, the worst in full
foreach group $groups {
  if {![llength $ends($group)]} {
    continue
  }
  puts ""
  puts "worst $check paths, $group"
  foreach item [lrange $ends($group) 0 4] {
    lassign $item slack start stop
    puts [format "  %8.1f  %s -> %s" $slack [get_full_name $start] [get_full_name $stop]]
  }
  lassign [lindex $ends($group) 0] slack start stop
  report_checks -path_delay $delay -from $start -to $stop -format full_clock_expanded -fields {slew cap} -digits 1
}

if {[info exists ::env(FLAT_FIGURES)]} {
  set out [open $::env(FLAT_FIGURES) w]
  puts $out $figures
  close $out
}

# against the top timed on the slice's views at the same corner
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  need_file $::env(FLAT_REFERENCE)
  set in [open $::env(FLAT_REFERENCE)]
  set reference [read $in]
  close $in
  if {[dict get $reference corner] ne $corner || [dict get $reference flat]} {
    error "flat timing: $::env(FLAT_REFERENCE) is no run on the views at the $corner corner"
  }
  puts ""
  puts "$check at the $corner corner, flat against the slice's views (ps)"
  puts [format "%-9s %9s %9s %9s %10s %10s %10s" group flat views change "tns flat" "tns views" change]
  foreach group {boundary top all} {
    set worst [dict get $figures $group worst]
    set before [dict get $reference $group worst]
    set tns [dict get $figures $group tns]
    set tns_before [dict get $reference $group tns]
    puts [format "%-9s %9.1f %9.1f %+9.1f %10.1f %10.1f %+10.1f" $group $worst $before \
      [expr {$worst - $before}] $tns $tns_before [expr {$tns - $tns_before}]]
  }
  puts [format "the views hide the paths inside the slices: worst %.1f, tns %.1f" \
    [dict get $figures slice worst] [dict get $figures slice tns]]
}

puts ""
puts "flat timing: $check at the $corner corner in [expr {([clock milliseconds] - $began) / 1000.0}] s"

# a failing endpoint fails the run, after the report
set failing [dict get $figures all failing]
if {$failing > 0} {
  error "flat timing: $failing $check endpoints fail at the $corner corner, worst [dict get $figures all worst] ps"
}
