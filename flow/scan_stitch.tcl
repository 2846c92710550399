# scan flops are stitched by location once they are placed. Each clock domain's flops are ordered along
# rows that alternate in direction and cut into equal chains. A chain that runs through a hardened
# block enters it from the scan input port, as the RTL connects it, and continues from the block's
# scan output through the top's own flops to the scan output port, so that the block's pins keep
# their functional connections.
set block [ord::get_db_block]
set chains_of_domain $::env(DSV_SCAN_DOMAINS)
set excluded [env_var_or_empty DSV_SCAN_EXCLUDE]
set blocks [env_var_or_empty DSV_SCAN_BLOCKS]
set block_chains [env_var_or_empty DSV_SCAN_BLOCK_CHAINS]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 901 "scan port $name not found"
  }
  return [$port getNet]
}

# scan flops by domain, the synchronizers left out
set flops [dict create]
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr left_out
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains_of_domain $domain]} {
    utl::error FLW 902 "scan flop $name is clocked from '$domain', which has no chains"
  }
  dict lappend flops $domain $inst
}
puts "scan flops left off the chains: $left_out"

# order along alternating rows, as many rows as make them about as long as they are apart
proc snake_order {insts} {
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {max(1.0, $x_max - $x_min)}]
  set height [expr {max(1.0, $y_max - $y_min)}]
  set rows [expr {max(1, int(round(sqrt([llength $insts] * $height / $width))))}]
  set pitch [expr {$height / $rows + 1e-3}]
  set ordered {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $y_min) / $pitch)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# a flop's output net, made if the flop drove nothing
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

set out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

dict for {domain first_chains} $chains_of_domain {
  lassign [split $first_chains :] first count
  set ordered [snake_order [dict get $flops $domain]]
  set total [llength $ordered]

  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set start [expr {$total * $index / $count}]
    set end [expr {$total * ($index + 1) / $count - 1}]
    set members [lrange $ordered $start $end]

    # head: the scan input's net, or the block's scan output
    set through_block [expr {$block_chains ne "" && $chain < [llength $blocks] * $block_chains}]
    set tail [port_net "scan_out\[$chain\]"]
    if {$through_block} {
      set hard [$block findInst [lindex $blocks [expr {$chain / $block_chains}]]]
      set block_output [$hard findITerm "scan_out\[[expr {$chain % $block_chains}]\]"]
      set head [$block_output getNet]
      if {$head eq $tail} {
        set head [odb::dbNet_create $block "scan_chain_${chain}_block"]
        $block_output disconnect
        $block_output connect $head
      }
    } else {
      set head [port_net "scan_in\[$chain\]"]
    }

    # the scan output's old driver goes: its tie cell, or the buffers from the block's output
    set net $tail
    while {1} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq "NULL" || $net eq $head} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
        break
      }
      if {!([string match BUF* $master] || [string match HB* $master]) || [llength [$net getITerms]] > 1} {
        utl::error FLW 903 "scan_out\[$chain\] is driven by [$inst getName], which is neither its tie cell nor a buffer"
      }
      set net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne $head && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
        break
      }
    }

    # links
    set previous $head
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [output_net $inst]
    }

    # tail: a buffer to the scan output
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail

    puts "scan chain $chain: $domain, [expr {$through_block ? "[lindex $blocks [expr {$chain / $block_chains}]], then " : ""}][llength $members] flops"
  }
}

# the output buffers join the supply nets
global_connect
