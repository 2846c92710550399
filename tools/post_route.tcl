# the repair after routing swapped flops to barred flavours, since the routing step does not bar them
set_dont_use $::env(DONT_USE_CELLS)

# setup margin where the level asks for one
set setup_margin 0
if {[info exists ::env(DSV_ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(DSV_ROUTED_SETUP_MARGIN)
}

# hold may use the kit's delay cells where the level allows them
if {[info exists ::env(DSV_HOLD_CELLS)]} {
  unset_dont_use $::env(DSV_HOLD_CELLS)
}

# where the level asks for it, the first round gives slack beyond the margin back to area
set recover {}
if {[info exists ::env(DSV_ROUTED_RECOVER)] && $::env(DSV_ROUTED_RECOVER)} {
  set recover -recover
}

# hold and setup again on extracted wires, since the margin given at global route shrinks once the
# wires are extracted; the router mends what the repair moved
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(DSV_ROUTED_HOLD_MARGIN) {*}$recover \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
