# Each far-slice signal pin gets a repeater at the band's south edge, straight above it, so that its
# wire runs east or west in the band and drops to the pin over the near slice on M7. Left to the
# Steiner trees and the repairs, some 500 of these nets ran down the column channel and turned into
# the row channel at its mouth, which overflowed in global routing (run r91). The repeaters are
# kept from later repairs; the nets around them are not.
set block [ord::get_db_block]
set drop_buffer [env_var_or_empty DSV_DROP_BUFFER]
if {$drop_buffer eq ""} {
  set drop_buffer BUFx4_ASAP7_75t_L
}
# pins that keep their own tree or chain: clock, reset, scan
set kept_pins {core_clk core_rst_n scan_en scan_in* scan_out*}

# the slices, and which of them stand below the others
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsv_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 911 "far slice drops: [llength $slices] slices found, four expected"
}
set lowest {}
set highest {}
foreach inst $slices {
  lappend lowest [[$inst getBBox] yMin]
  lappend highest [[$inst getBBox] yMax]
}
set far_y [lindex [lsort -integer $lowest] 0]
set band_y [lindex [lsort -integer $highest] end]
set dbu [$block getDbUnitsPerMicron]
# the repeaters aim at the band's lowest rows, above the keep-out of the near slices
set drop_y [expr {double($band_y) / $dbu + 3.0}]

proc kept_pin {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set inputs 0
set outputs 0
set new_insts {}
foreach inst $slices {
  if {[[$inst getBBox] yMin] != $far_y} continue
  set slice [$inst getName]
  # a far slice's input pins, grouped by net, and its output pins
  array unset loads
  set driven {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[kept_pin $pin $kept_pins]} continue
    if {[$iterm isOutputSignal]} {
      lappend driven $iterm
    } else {
      lappend loads([$net getName]) $iterm
    }
  }
  foreach net_name [lsort [array names loads]] {
    set pins $loads($net_name)
    set net [$block findNet $net_name]
    # a net driven by a port keeps its own buffering
    if {[llength [$net getBTerms]] > 0} continue
    set xs 0
    set names {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      lappend names "$slice/[[$iterm getMTerm] getName]"
    }
    set x [expr {double($xs) / [llength $pins] / $dbu}]
    set buffer [insert_buffer -buffer_cell $drop_buffer -load_pins $names -location [list $x $drop_y] \
      -buffer_name ${slice}_drop_in -net_name ${slice}_drop_in]
    lappend new_insts $buffer
    incr inputs
  }
  foreach iterm $driven {
    set net [$iterm getNet]
    set others 0
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        incr others
      }
    }
    if {$others == 0 && [llength [$net getBTerms]] == 0} continue
    lassign [$iterm getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set buffer [insert_buffer -buffer_cell $drop_buffer -net [$net getName] -location [list $x $drop_y] \
      -buffer_name ${slice}_drop_out -net_name ${slice}_drop_out]
    lappend new_insts $buffer
    incr outputs
  }
}

foreach buffer $new_insts {
  set_dont_touch $buffer
}
puts "far slice drops: $inputs input nets and $outputs output nets buffered at y $drop_y um"
