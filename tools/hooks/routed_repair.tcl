# repair on extracted wires of the routed layout; buffers stay, so that
# every port keeps the one that sign-off asks for
# exact extraction, as the final report and sign-off extract every net
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact] \
  -repair_args [list -skip_buffer_removal]
