# setup repair on the legal placement, since the stock flow repairs timing
# only behind the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 951 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
