# setup slack falls by up to 10 ps from global routes to extracted wires,
# so timing is repaired once more on the routed layout
source $::env(PNR_HOOKS)/routed_repair.tcl
