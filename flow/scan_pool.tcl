# once the tree is built, the chains of each domain are laid again by clock leaf, so that a flop's scan
# input mostly comes from a flop on the same leaf. Neighbours on different leaves differ by up to the
# tree's skew, and on shift paths, which have no logic, that skew had to be made up by hold buffers on
# most links. The domain's flops are walked leaf by leaf and cut into pieces of equal length, and each
# chain takes the piece nearest its head and end; a chain keeps its head, its end and its length to
# within one flop. Reordering each chain within its own flops left 1,619 of 8,323 links across leaves
# and 1,394 hold buffers on them (run r91), since every leaf's flops were spread over several chains.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# flops of a chain, walked back from the pin at its end through the buffers that repair put in
proc chain_flops {end_pin} {
  set flops {}
  set net [$end_pin getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      lappend ::passed_buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $flops
}

proc snake {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set count [llength $points]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
  set rows [expr {max(1, int(round(sqrt($count * $height / $width))))}]
  set pitch [expr {$height / $rows + 1e-3}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - [lindex $ys 0]) / $pitch)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# leaves in the order of a walk over their centres, each leaf's flops in a walk of their own
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set ordered {}
  set previous ""
  set remaining $centres
  set here [[lindex $flops 0] getLocation]
  while {[llength $remaining]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach centre $remaining {
      set distance [expr {abs([lindex $centre 1] - [lindex $here 0]) + abs([lindex $centre 2] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set leaf [lindex $remaining $best 0]
    set remaining [lreplace $remaining $best $best]
    set members [snake [dict get $leaves $leaf]]
    lappend ordered {*}$members
    set here [[lindex $members end] getLocation]
  }
  return $ordered
}

# ends of the chains: the scan outputs' buffers
set ends {}
foreach inst [$block getInsts] {
  if {[string match scan_out_buffer_* [$inst getName]]} {
    lappend ends [$inst findITerm A]
  }
}

proc location {iterm_or_inst} {
  if {[catch {$iterm_or_inst getAvgXY} xy] == 0 && [lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [$iterm_or_inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# where a head net comes from: the pin or port buffer that drives it
proc head_location {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [location $driver]
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

set ends [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> chain]} {
    dict set ends $chain [$inst findITerm A]
  }
}

set ::passed_buffers {}
set links 0
set same_leaf 0
foreach {domain first_count} $::env(DSV_SCAN_DOMAINS) {
  lassign [split $first_count :] first count
  set pool {}
  set chains {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    if {![dict exists $ends $chain]} {
      utl::error FLW 912 "no scan output buffer for chain $chain"
    }
    set end_pin [dict get $ends $chain]
    set flops [chain_flops $end_pin]
    if {[llength $flops] == 0} {
      utl::error FLW 911 "no chain ends on [[$end_pin getInst] getName]/[[$end_pin getMTerm] getName]"
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]
    lappend chains [list $chain $end_pin $head [head_location $head] [location [$end_pin getInst]]]
    lappend pool {*}$flops
  }

  # the domain's flops leaf by leaf, cut into equal pieces
  set ordered [leaf_order $pool]
  set total [llength $ordered]
  set pieces {}
  set at 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend pieces [lrange $ordered $at [expr {$at + $size - 1}]]
    incr at $size
  }

  # each chain takes the piece, in either direction, that is nearest its head and its end
  set costs {}
  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] chain end_pin head head_xy end_xy
    for {set p 0} {$p < $count} {incr p} {
      set piece [lindex $pieces $p]
      set first_xy [location [lindex $piece 0]]
      set last_xy [location [lindex $piece end]]
      set forward [expr {[distance $head_xy $first_xy] + [distance $last_xy $end_xy]}]
      set backward [expr {[distance $head_xy $last_xy] + [distance $first_xy $end_xy]}]
      if {$forward <= $backward} {
        lappend costs [list $forward $c $p 0]
      } else {
        lappend costs [list $backward $c $p 1]
      }
    }
  }
  set taken_chain {}
  set taken_piece {}
  foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost c p reversed
    if {[dict exists $taken_chain $c] || [dict exists $taken_piece $p]} continue
    dict set taken_chain $c [list $p $reversed]
    dict set taken_piece $p $c
  }

  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] chain end_pin head
    lassign [dict get $taken_chain $c] p reversed
    set members [lindex $pieces $p]
    if {$reversed} {
      set members [lreverse $members]
    }
    set previous $head
    set previous_leaf ""
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
      incr links
    }
    $end_pin disconnect
    $end_pin connect $previous
    puts "scan chain $chain: $domain, [llength $members] flops of the top"
  }
}

# buffers that fed the old links and now drive nothing, nearest the scan inputs first
set removed 0
foreach inst $::passed_buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}

puts "scan chains laid again by clock leaf: [dict size $ends] chains, $links links, $same_leaf within a leaf, $removed idle buffers removed"
