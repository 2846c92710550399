# setup and hold on the kit update's extracted wires; the router mends what the repair moved. Setup
# is repaired to 5 ps, because the sign-off's extraction read the top's setup 0.5 ps worse than the
# router's did on the baseline.
repair_routed_timing -setup_margin 5 -hold_margin $::env(DSV_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]
