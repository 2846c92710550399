# spare cells first, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
