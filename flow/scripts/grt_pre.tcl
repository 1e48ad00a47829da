# the platform holds back a quarter of every layer on top of what rails,
# macros and blockages already take; 15% serves the detailed router here
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_RESERVE)
