# every plain flop becomes the LVT scan flop of the same drive. SE joins scan_en, and SI takes the flop's
# D until the chains are stitched, which it keeps on a synchronizer that no chain passes, so that the
# synchronizer's first stage sees no other signal.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach flop [get_cells -hierarchical -filter "ref_name =~ DFFHQNx*"] {
  set name [get_full_name $flop]
  set inst [$block findInst $name]
  regexp {^DFFHQNx([0-9])_} [[$inst getMaster] getName] -> drive
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan flops swapped in: $swapped"

# clock gates that synthesis made from register enables come with their test enable tied low; they join
# scan_en as well, so that shift reaches the registers behind them. The tie cells left without a load go.
# A gate of the RTL keeps the test enable that its wrapper gives it.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable"
  }
  if {$net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $test disconnect
  $test connect $scan_enable
  dict set ties [[$driver getInst] getName] $net
  incr gates
}
set removed 0
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock gates joined to scan_en: $gates, tie cells removed: $removed"
