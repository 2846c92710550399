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
