# after global placement: scan chains by location, then the far slices' repeaters above their pins
set here [file dirname [file normalize [info script]]]
source [file join $here .. scan_stitch.tcl]
source [file join $here far_slice_drops.tcl]
