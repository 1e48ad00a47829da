# setup slack falls by up to 10 ps from global routes to extracted wires,
# so timing is repaired once more on the routed layout
source $::env(PNR_HOOKS)/routed_repair.tcl

# the repair routes again, so the router's report of the first pass is stale
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
