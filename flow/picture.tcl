foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# display controls left out, such as the supply grid over a routed level
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
  }
}

# nets to highlight, with the picture cut to their pins and a margin of 5 um
if {[info exists ::env(PICTURE_NETS)]} {
  set block [ord::get_db_block]
  set box {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wanted 0
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} continue
    select -type Net -name $name -highlight 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      if {$box eq {}} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
      lassign $box x_lo y_lo x_hi y_hi
      set box [list [expr {min($x_lo, [$cell xMin])}] [expr {min($y_lo, [$cell yMin])}] \
        [expr {max($x_hi, [$cell xMax])}] [expr {max($y_hi, [$cell yMax])}]]
    }
  }
  if {$box eq {}} {
    error "picture: no net matches $::env(PICTURE_NETS)"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x_lo y_lo x_hi y_hi
  lappend options -area [list [expr {$x_lo / double($dbu) - 5}] [expr {$y_lo / double($dbu) - 5}] \
    [expr {$x_hi / double($dbu) + 5}] [expr {$y_hi / double($dbu) + 5}]]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
