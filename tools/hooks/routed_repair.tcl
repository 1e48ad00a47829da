# repair on extracted wires of the routed layout; buffers stay, so that
# every port keeps the one that sign-off asks for
# The repair judges by exact extraction, because its quick one read 6.2 ps
# of setup slack where the final report read -0.5 ps.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact] \
  -repair_args [list -skip_buffer_removal]
