# the tree builder gives macros a tree of their own, clocked well before the registers. Their clock
# pins are taken off the clock before the tree is built and hung on a leaf of the register tree after.
set block [ord::get_db_block]
set ::released_clock_pins {}

foreach entry $::env(DSV_MACRO_CLOCK_PINS) {
  lassign [split $entry /] master_name pin_name
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::released_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}

puts "released macro clock pins: [llength $::released_clock_pins]"
