# spare cells for metal-only changes, in clusters on a square grid over the rows. A cluster goes to
# the free spot nearest its square's centre, so that no cell of the design is further from one than
# the reach, and its gates are placed firm there: legalization once moved the clusters of the top's
# narrow column channel up to 48 um into the band. The flop stays movable, since repair may size it.
# Inputs are tied low and outputs stay open. The flop is a scan flop on the core clock, so the chains
# and the clock tree take it in. The gates are kept from sizing and removal.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(DSV_SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(DSV_SPARE_REACH) * $dbu)}]
set halo [expr {round($::env(DSV_SPARE_HALO) * $dbu)}]
set prefix spare

# cluster contents
set cluster {}
foreach entry $::env(DSV_SPARE_CELLS) {
  lassign [split $entry :] cell count
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 911 "spare cell $cell not found"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster [list [string tolower [regsub {x[0-9p]+$} $cell ""]]_$index $master]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set clock_port [$block findBTerm $::env(DSV_SPARE_CLOCK)]
if {$clock_port eq "NULL"} {
  utl::error FLW 912 "spare clock port $::env(DSV_SPARE_CLOCK) not found"
}
set clock_net [$clock_port getNet]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 913 "spare flops need the net scan_en"
}

# rows by height, and what no cluster may overlap: macros with their halo, and hard blockages
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [$box dy]
  set site [[$row getSite] getWidth]
}
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# cells already fixed, such as the taps, by the row they stand in
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"
      || ([$inst isFixed] && ![[$inst getMaster] isBlock])} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_span {rows y x_lo x_hi} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach row [dict get $rows $y] {
    lassign $row y_lo y_hi row_x_lo row_x_hi orient site
    if {$row_x_lo <= $x_lo && $x_hi <= $row_x_hi} {
      return $row
    }
  }
  return {}
}

proc overlaps {obstacles x_lo y_lo x_hi y_hi} {
  foreach box $obstacles {
    lassign $box a b c d
    if {$x_lo < $c && $a < $x_hi && $y_lo < $d && $b < $y_hi} {
      return 1
    }
  }
  return 0
}

# each cluster takes two rows, the tie cell first
set width 0
foreach member [concat [list [list tie $tie_master]] $cluster] {
  incr width [[lindex $member 1] getWidth]
}
set row_width [expr {$width / 2 + $site * 4}]

# a spot is free when both rows span it and nothing overlaps it
proc free_spot {x y} {
  upvar rows rows obstacles obstacles row_width row_width row_height row_height row_origin row_origin \
    fixed fixed
  set y_lo [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set y_hi [expr {$y_lo + $row_height}]
  set x_lo [expr {$x - $row_width / 2}]
  set x_hi [expr {$x + $row_width / 2}]
  if {[overlaps $obstacles $x_lo $y_lo $x_hi [expr {$y_hi + $row_height}]]} {
    return {}
  }
  set lower [row_span $rows $y_lo $x_lo $x_hi]
  set upper [row_span $rows $y_hi $x_lo $x_hi]
  if {$lower eq {} || $upper eq {}} {
    return {}
  }
  foreach row_y [list $y_lo $y_hi] {
    if {![dict exists $fixed $row_y]} continue
    foreach span [dict get $fixed $row_y] {
      lassign $span a b
      if {$x_lo < $b && $a < $x_hi} {
        return {}
      }
    }
  }
  return [list $lower $upper $x_lo]
}

# where two channels cross, their trunk repeaters crowd the global route, so no cluster goes where
# four macros lie within the crossing radius; a square there takes its nearest spot outside it
set crossing [expr {round($::env(DSV_SPARE_CROSSING) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macros_near {macros x y distance} {
  set near 0
  foreach box $macros {
    lassign $box a b c d
    set dx [expr {max($a - $x, 0, $x - $c)}]
    set dy [expr {max($b - $y, 0, $y - $d)}]
    if {max($dx, $dy) <= $distance} {
      incr near
    }
  }
  return $near
}

set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_origin [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
set y_origin [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2}]

# spots tried from the centre outwards, in steps of a sixteenth of the pitch
set offsets {}
set step [expr {$pitch / 16}]
for {set i -8} {$i <= 8} {incr i} {
  for {set j -8} {$j <= 8} {incr j} {
    lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set centres {}
set made 0
set counts [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x_centre [expr {$x_origin + $column * $pitch + $pitch / 2}]
    set y_centre [expr {$y_origin + $line * $pitch + $pitch / 2}]
    set spot {}
    foreach offset $offsets {
      lassign $offset distance dx dy
      set spot [free_spot [expr {$x_centre + $dx}] [expr {$y_centre + $dy}]]
      if {$spot ne {}} {
        lassign $spot lower upper x_lo
        if {[macros_near $macros [expr {$x_lo + $row_width / 2}] [lindex $lower 1] $crossing] < 4} break
        set spot {}
      }
    }
    if {$spot eq {}} continue
    lassign $spot lower upper x_lo
    set name [format "%s_%02d_%02d" $prefix $column $line]

    # tie cell and members, alternating between the two rows
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set placed [list [list $tie 0]]
    foreach member $cluster {
      lassign $member label master
      set inst [odb::dbInst_create $block $master ${name}_$label]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
          $iterm connect $tie_net
        }
      }
      if {[string match SDF* [$master getName]]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        $inst setDoNotTouch 1
      }
      lappend placed [list $inst [expr {[llength $placed] % 2}]]
      dict incr counts [$master getName]
      incr made
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    dict incr counts [$tie_master getName]
    incr made

    set cursor [list $x_lo $x_lo]
    foreach entry $placed {
      lassign $entry inst which
      set row [lindex [list $lower $upper] $which]
      lassign $row y_lo y_hi row_x_lo row_x_hi orient site
      set x [lindex $cursor $which]
      set x [expr {$row_x_lo + (($x - $row_x_lo + $site - 1) / $site) * $site}]
      $inst setOrient $orient
      $inst setLocation $x $y_lo
      $inst setPlacementStatus [expr {[string match SDF* [[$inst getMaster] getName]] ? "PLACED" : "FIRM"}]
      lset cursor $which [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend centres [list [expr {$x_lo + $row_width / 2}] [lindex $lower 1]]
  }
}
global_connect

# reach: every other standard cell's distance to the nearest cluster; cells that global placement
# left on a macro are passed over until legalization moves them
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ${prefix}_* [$inst getName]] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {[overlaps $macros [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e18
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}

puts "spare clusters: [llength $centres] on a [expr {$pitch / double($dbu)}] um grid, $made cells"
dict for {master count} $counts {
  puts "spare cells: $master $count"
}
lassign [[$block findInst $worst_name] getLocation] worst_x worst_y
puts [format "spare reach: %.1f um at most (%s at %.1f %.1f), limit %.1f um" [expr {$worst / double($dbu)}] $worst_name \
  [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] [expr {$reach / double($dbu)}]]
if {$worst > $reach} {
  utl::error FLW 914 [format "%s is %.1f um from the nearest spare cluster" $worst_name [expr {$worst / double($dbu)}]]
}
