source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "setup, worst over the corners, with placement parasitics"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
