# setup margin: 5 ps unless the level asks for more, because the sign-off's extraction read the top's
# setup 0.5 ps worse than the router's did on the baseline
set setup_margin 5
if {[info exists ::env(DSV_ECO_SETUP_MARGIN)] && $::env(DSV_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(DSV_ECO_SETUP_MARGIN)
}

# setup and hold on the kit update's extracted wires; the router mends what the repair moved
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(DSV_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]
