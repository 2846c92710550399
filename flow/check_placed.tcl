foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose

# supply pins left open
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "unconnected supply pins: $open"

# macros fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlap 0
  foreach other $macros {
    if {$other eq $macro} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  if {!$inside || $overlap || [$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    puts "illegal macro [$macro getName]: inside $inside, overlap $overlap, [$macro getPlacementStatus]"
    incr illegal
  }
}
puts "illegal macros: $illegal of [llength $macros]"
