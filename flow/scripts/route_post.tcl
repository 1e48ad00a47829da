# setup slack falls by up to 10 ps from global routes to extracted wires,
# so timing is repaired once more on the routed layout
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)]
