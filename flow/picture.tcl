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
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
