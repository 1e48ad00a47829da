# the platform holds back a quarter of every layer on top of what rails,
# macros and blockages already take; 15% serves the detailed router here
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_RESERVE)

# the repair after global routing took out the buffer of an input port, and
# sign-off wants one between every port and the logic, so port buffers stay;
# hold repair may already have made some of them HB delay cells
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
utl::report "Port buffers held: $port_buffers."
