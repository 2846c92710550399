# counter freeze (CONTROL bit 1) on the spare cells of the kit update's routed top, in the metal layers
# alone: no cell is added, removed or moved. Each gate of the change takes the nearest free spare of
# its kind, and only the nets whose pins change are routed again.
define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
source $::env(METAL_LAYER_RC)

set start_cells [llength [$block getInsts]]

# existing signals, found by the names that synthesis keeps

proc instance {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 921 "metal eco: '$pattern' matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc flop_output {pattern} {
  set net [[[instance $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 922 "metal eco: '$pattern' drives no net"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 923 "metal eco: net $name not found or not driven"
  }
  return $net
}

set signals [dict create]
dict set signals write [named_net u_registers.write]
dict set signals read_bit [named_net $::env(METAL_READ_NET)]
dict set signals reset_n [[[instance u_core_reset_core.u_sync_bypass.u_mux] findITerm Y] getNet]
dict set signals write_n [flop_output {u_apb_bridge.access_write$*}]
dict set signals data_n [flop_output {u_apb_bridge.access_write_data[1]$*}]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set signals address_n$bit [flop_output "u_apb_bridge.access_address\\\[$bit\\\]\$*"]
}

# the layout keeps the nets that this change reads dont-touch, so that no repair renames or
# restructures them; the change itself connects to them
dict for {key net} $signals {
  $net setDoNotTouch 0
}

set events {}
foreach name {accepted_q returned_q meta_miss_q dropped_q} {
  lappend events [instance "u_registers.$name\$*"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend events [instance "u_registers.slice_events_q\\\[$bit\\\]\$*"]
}

# spares by kind, and the one nearest a point
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind x y} {
  upvar free free
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "metal eco: no spare $kind left"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# the mean place of the pins on some nets, where a gate between them is best put
proc mean_place {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

set changed_nets [dict create]
set used [dict create]

# a spare takes its inputs off the tie net, in pin order, and drives the given net
proc connect_spare {inst inputs output} {
  upvar changed_nets changed_nets used used
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 925 "metal eco: [$inst getName] has [llength $pins] inputs, the change gives [llength $inputs]"
  }
  # the spare and its tie net are dont-touch against repair, which holds for this change too
  $inst setDoNotTouch 0
  foreach iterm $pins net $inputs {
    set tie [$iterm getNet]
    dict set changed_nets [$tie getName] $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set changed_nets [$net getName] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
  dict set changed_nets [$output getName] $output
  dict incr used [[$inst getMaster] getName]
  puts "metal eco: [$inst getName] ([[$inst getMaster] getName]) drives [$output getName]"
}

# a new gate on a new net, at the mean place of its inputs unless a place is given
proc gate {kind inputs name {place {}}} {
  upvar free free changed_nets changed_nets used used
  if {$place eq {}} {
    set place [mean_place $inputs]
  }
  set inst [take_spare $kind {*}$place]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  connect_spare $inst $inputs $output
  return $output
}

# a net's loads move to a new net, but scan inputs and the buffers that feed only scan inputs
proc move_loads {from to} {
  upvar changed_nets changed_nets
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set scan_only 1
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          set scan_only 0
        }
      }
      if {$scan_only} continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 926 "metal eco: [$from getName] has no functional load"
  }
  dict set changed_nets [$from getName] $from
  return $moved
}

# a gate between a net and its functional loads, the net on its first input
proc insert_gate {kind net others name} {
  upvar free free changed_nets changed_nets used used
  set output [odb::dbNet_create [ord::get_db_block] $name]
  set moved [move_loads $net $output]
  set inst [take_spare $kind {*}[mean_place [list $output $net]]]
  connect_spare $inst [concat [list $net] $others] $output
  puts "metal eco: $name takes $moved loads of [$net getName]"
  return $output
}

# routing of the changed nets starts from the present global route
set_global_routing_layer_adjustment $::env(METAL_SIGNAL_LAYERS) 0.25
set_routing_layers -clock $::env(METAL_CLOCK_LAYERS)
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS)
global_route -start_incremental

# the freeze register: a spare flop near the event registers
set event_place [mean_place [lmap inst $events {[$inst findITerm QN] getNet}]]
set flop [take_spare sdfh {*}$event_place]
set freeze_n [[$flop findITerm QN] getNet]
puts "metal eco: [$flop getName] holds freeze"

# each event register takes the nearest free AND2 or AND3 first, since the 20 of them sit close
# together and their gates end the longest new paths; the decode, which is ready long before the
# write strobe, takes what is left
set gates {}
foreach inst $events {
  lassign [centre $inst] x y
  set nearest ""
  foreach kind {and2 and3} {
    foreach spare [dict get $free $kind] {
      lassign [centre $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $kind]
      }
    }
  }
  set kind [lindex $nearest 1]
  lappend gates [list $inst $kind [take_spare $kind $x $y]]
}

# the event gates, eight at a time in order of place within each square of the grouping pitch
set group_size 8
set pitch [expr {$::env(METAL_GROUP_PITCH) * [$block getDbUnitsPerMicron]}]
set groups [dict create]
foreach entry $gates {
  lassign [centre [lindex $entry 2]] x y
  dict lappend groups [expr {int($x / $pitch)}]_[expr {int($y / $pitch)}] $entry
}
set chunks [dict create]
dict for {key members} $groups {
  set ordered [lsort -command {apply {{a b} {
    lassign [centre [lindex $a 2]] ax ay
    lassign [centre [lindex $b 2]] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $members]
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set suffix [expr {$first == 0 ? "" : "_[expr {$first / $group_size}]"}]
    dict set chunks $key$suffix [lrange $ordered $first [expr {$first + $group_size - 1}]]
  }
}

# the inverted next state of freeze is made where it is used: beside the flop, and at the mean place
# of each eight event gates. The write strobe comes last, so it passes only the final select there:
# an inverter rebuilds the strobe and an AO22 picks what a write would load (written_n, below) or the
# flop's inverted output. The strobe reaches the selects through two inverters beside its driver, one
# for the western half of them and one for the eastern, so that its own net, which also enables
# clock gates, keeps its load. These spares are taken before the decode's, which is ready long before
# the strobe. Behind a NAND2 of the decode, an inverter, an AO22, a root buffer and a buffer for each
# eight, the freeze was 5 ps short of the clock (run r161); with the strobe spread to every select,
# the enables lost 113 ps (run r163).
set sites [list [list metal_eco_next_n [centre $flop]]]
dict for {key members} $chunks {
  set x 0
  set y 0
  foreach entry $members {
    lassign [centre [lindex $entry 2]] gx gy
    set x [expr {$x + $gx}]
    set y [expr {$y + $gy}]
  }
  set count [llength $members]
  lappend sites [list metal_eco_next_n_$key [list [expr {$x / $count}] [expr {$y / $count}]]]
}
set sites [lsort -integer -index {1 0} $sites]
set half [expr {([llength $sites] + 1) / 2}]
set strobe [dict get $signals write]
set strobe_place [centre [[$strobe getFirstOutput] getInst]]
set written_n [odb::dbNet_create $block metal_eco_written_n]
# the flop's inverted output reaches the selects through a buffer beside it: the flop alone drove
# them at 380 ps of slew against 320 (run r169)
set freeze_n_far [gate buf [list $freeze_n] metal_eco_freeze_n_far [centre $flop]]
set sides [list west [lrange $sites 0 [expr {$half - 1}]] east [lrange $sites $half end]]
set strobe_n [dict create]
foreach {side members} $sides {
  if {[llength $members]} {
    dict set strobe_n $side [gate inv [list $strobe] metal_eco_strobe_n_$side $strobe_place]
  }
}
set selects [dict create]
foreach {side members} $sides {
  foreach site $members {
    lassign $site name place
    set rebuilt [gate inv [list [dict get $strobe_n $side]] ${name}_strobe $place]
    dict set selects $name [gate ao22 [list $rebuilt $written_n [dict get $strobe_n $side] $freeze_n_far] $name $place]
  }
}

# CONTROL at word 0: address bits 11 to 2 are 0x080
set address_9 [gate inv [list [dict get $signals address_n9]] metal_eco_address_9]
set low_a [gate and3 [list [dict get $signals address_n11] [dict get $signals address_n10] \
  [dict get $signals address_n8]] metal_eco_address_a]
set low_b [gate and3 [list [dict get $signals address_n7] [dict get $signals address_n6] \
  [dict get $signals address_n5]] metal_eco_address_b]
set low_c [gate and3 [list [dict get $signals address_n4] [dict get $signals address_n3] \
  [dict get $signals address_n2]] metal_eco_address_c]
set low [gate and3 [list $low_a $low_b $low_c] metal_eco_address_low]
set control [gate and2 [list $low $address_9] metal_eco_control]

# what a write would load, inverted: the write data bit for CONTROL, else freeze; a buffer beside the
# flop carries it to the selects, which an AO22 alone drove at 352 ps of slew (run r169)
set control_n [gate inv [list $control] metal_eco_control_n]
set written_raw [odb::dbNet_create $block metal_eco_written_raw]
connect_spare [take_spare ao22 {*}[centre $flop]] [list $control [dict get $signals data_n] $control_n $freeze_n] \
  $written_raw
connect_spare [take_spare buf {*}[centre $flop]] [list $written_raw] $written_n

# next state: loaded by a write to CONTROL, cleared by the core reset
set next [gate inv [list [dict get $selects metal_eco_next_n]] metal_eco_next [centre $flop]]
set data [gate and2 [list [dict get $signals reset_n] $next] metal_eco_freeze_d [centre $flop]]
set flop_data [$flop findITerm D]
set tie [$flop_data getNet]
dict set changed_nets [$tie getName] $tie
$flop setDoNotTouch 0
$tie setDoNotTouch 0
$flop_data disconnect
$tie setDoNotTouch 1
$flop_data connect $data

# read data bit 1 of CONTROL
set freeze [gate inv [list $freeze_n] metal_eco_freeze [centre $flop]]
set read_freeze [gate and3 [list $control [dict get $signals write_n] $freeze] metal_eco_read_freeze]
insert_gate or2 [dict get $signals read_bit] [list $read_freeze] metal_eco_read_data_1

# events: an event register samples none when freeze will be 1 in the cycle that counts it
set index 0
dict for {key members} $chunks {
  set next_n [dict get $selects metal_eco_next_n_$key]
  foreach entry $members {
    lassign $entry inst kind spare
    set data_pin [$inst findITerm D]
    set sampled [$data_pin getNet]
    set gated [odb::dbNet_create $block metal_eco_event_$index]
    $data_pin disconnect
    $data_pin connect $gated
    dict set changed_nets [$sampled getName] $sampled
    connect_spare $spare [expr {$kind eq "and2" ? [list $sampled $next_n] : [list $sampled $next_n $next_n]}] $gated
    incr index
  }
}

# the changed nets lose their wires and are routed again
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(METAL_DRC_REPORT) -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $::env(METAL_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(METAL_SIGNAL_LAYERS) -] 1]

# what changed, and the timing on the kit update's extracted wires
dict for {master count} $used {
  puts "metal eco: spares used: $master $count"
}
puts "metal eco: nets rerouted: [dict size $changed_nets]"
puts "metal eco: cells before [set start_cells], after [llength [$block getInsts]]"
extract_parasitics -ext_model_file $::env(METAL_RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $::env(METAL_ODB)
