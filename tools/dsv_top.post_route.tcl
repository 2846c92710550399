source [file join [file dirname [info script]] post_route.tcl]

# clock leaves in the band's north-east corner came out of routing at up to 74 ps of slew at the
# typical corner, over sign-off's 60 ps (runs r40 and r42), though the tree aimed at 37.5 ps; the
# routed tree is evened out to 50 ps at its register pins and routed again
repair_clock_tree -max_slew 50 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
