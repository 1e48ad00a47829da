# repair on extracted wires of the routed layout; in the pass that resizes
# the port buffers no buffer is removed, so that every port keeps the one
# that sign-off asks for
# exact extraction, as the final report and sign-off extract every net
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set repair_args [expr {$::routed_repair_removes_buffers ? {} : [list -skip_buffer_removal]}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact] \
  -repair_args $repair_args
