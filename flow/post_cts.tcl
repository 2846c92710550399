set block [ord::get_db_block]

# leaf nets of the register tree, behind its buffers and driving registers or clock gates
proc clock_leaves {block root_name} {
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# macro clock pins onto the nearest leaf. Where DSV_MACRO_LEAF_BUFFER names a buffer, each pin gets a
# leaf of its own instead: that buffer, beside the pin, driven by the net that drives the nearest leaf's
# buffer, so that the macro is clocked at the depth of the registers and no register leaf carries the
# wire to a macro
set macro_leaves 0
foreach entry $::released_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [clock_leaves $block $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for $inst_name/$pin_name"
  }
  set units [$block getDbUnitsPerMicron]
  if {![info exists ::env(DSV_MACRO_LEAF_BUFFER)]} {
    $iterm connect $best
    puts "$inst_name/$pin_name on [$best getName], [expr {$best_distance / double($units)}] um from its driver"
    continue
  }
  set master [[ord::get_db] findMaster $::env(DSV_MACRO_LEAF_BUFFER)]
  if {$master eq "NULL"} {
    error "no master $::env(DSV_MACRO_LEAF_BUFFER)"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "leaf buffer [$leaf_buffer getName] has no input net"
  }
  set buffer [odb::dbInst_create $block $master clkbuf_macro_${macro_leaves}_$root_name]
  set leaf [odb::dbNet_create $block clknet_macro_${macro_leaves}_$root_name]
  $leaf setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $parent
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $leaf
    }
  }
  $iterm connect $leaf
  # west of the pin, clear of the macro's halo; the detailed placement below legalizes it
  $buffer setLocation [expr {int($pin_x - 4 * $units - [$master getWidth])}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
  puts "$inst_name/$pin_name on [$leaf getName], from [$parent getName] that drives [$leaf_buffer getName],\
    [expr {$best_distance / double($units)}] um from the pin"
}
if {$macro_leaves > 0} {
  global_connect
}

# scan chains in the order of the tree's leaves: each chain within its own flops, or, where
# DSV_SCAN_POOL is set, the chains of a domain laid again over all its flops
if {[info exists ::env(DSV_SCAN_POOL)] && $::env(DSV_SCAN_POOL)} {
  source [file join [file dirname [info script]] scan_pool.tcl]
} else {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# the constraints again, so that the port budgets count from the registers' mean arrival, then
# timing repair at both corners
set ::clock_tree_built 1
read_sdc $::env(DSV_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
if {![info exists ::env(DSV_RECOVER_POWER)] && ![info exists ::env(DSV_HOLD_CELLS)]} {
  repair_timing_helper
} else {
  repair_timing_helper -setup

  # slack beyond the setup margin goes back into area and power (smaller cells, fewer buffers)
  if {[info exists ::env(DSV_RECOVER_POWER)]} {
    repair_timing -recover_power $::env(DSV_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    report_worst_slack -max
  }

  # hold with the kit's delay cells where the level allows them, which the other repairs do not use
  if {[info exists ::env(DSV_HOLD_CELLS)]} {
    unset_dont_use $::env(DSV_HOLD_CELLS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  if {[info exists ::env(DSV_HOLD_CELLS)]} {
    set_dont_use $::env(DSV_HOLD_CELLS)
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
