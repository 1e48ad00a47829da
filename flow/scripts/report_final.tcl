source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(PROJECT_DIR)/scripts/port_reference.tcl

# Each sign-off mode is timed in a session of its own, as sign-off times it: func holds scan_en
# at 0, shift at 1 with its own period. The layout's stages read the flow's constraints, which
# leave scan_en free so that repair sees the shift paths' hold.
set mode [expr {[info exists ::env(FINAL_MODE)] ? $::env(FINAL_MODE) : "func"}]
set mode_sdc [string map [list _flow.sdc _$mode.sdc] $::env(FLOW_SDC)]
if {$mode_sdc eq $::env(FLOW_SDC) || ![file readable $mode_sdc]} {
  error "no $mode constraints beside $::env(FLOW_SDC)"
}

# the written constraints name the slow library in their driving cell, so the
# sign-off mode's own are read from the project's root, with port budgets
# against the built tree, and each port delay is recorded
set ::clock_tree_built 1
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    lappend ::port_delays [list %1$s $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
cd $::env(PROJECT_DIR)
read_sdc $mode_sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::recorded_$command ::$command
}
set_propagated_clock [all_clocks]

# port budgets from sign-off's reference register, counted as sign-off counts them
lassign [port_reference::choose clk [all_registers -clock_pins]] reference early late mean sinks
set moved [llength [port_reference::apply $port_delays $early $late]]
puts [format "port reference %s, early %.1f late %.1f, mean of %d sinks %.1f, %d port delays set again" \
  $reference $early $late $sinks $mean $moved]

puts "mode $mode"
puts "corner $::env(CORNERS), extracted wires"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {$mode eq "func"} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  set violations 0
  if { [file exists $drc_report] } {
    set violations [regexp -all -line {^violation type} [read [open $drc_report]]]
  }
  puts "router violations: $violations"

  # shift, in a session of its own
  set ::env(FINAL_MODE) shift
  puts [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 [info script] 2>@1]
}
