set corner $::env(CORNER)
set flow $::env(PROJECT)/build/pnr
set platform /opt/orfs/flow/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]

# libraries of one corner
foreach vt {R L SL} {
  set dir $platform/lib/NLDM
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach block {luteq_eq_wide luteq_eq_tall luteq_upd} {
  read_liberty $flow/$block/${block}_$corner.lib
}

read_db $flow/luteq/results/asap7/luteq/base/6_final.odb
source $platform/setRC.tcl
if {$::env(WIRES) eq "rcx"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# functional constraints, with port budgets against the built tree as the final report sets them
set ::clock_tree_built 1
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    lappend ::port_delays [list %1$s $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
cd $::env(PROJECT)
read_sdc constraints/luteq_$::env(MODE).sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::recorded_$command ::$command
}
set_propagated_clock [all_clocks]
# the flow's repair kept the constraints' own reference, the final report moves the budgets to sign-off's
if {$::env(MODE) eq "func"} {
  source scripts/port_reference.tcl
  lassign [port_reference::choose clk [all_registers -clock_pins]] reference early late mean sinks
  set moved [llength [port_reference::apply $port_delays $early $late]]
  puts [format "port reference %s, early %.1f late %.1f, mean of %d sinks %.1f, %d port delays set again" \
    $reference $early $late $sinks $mean $moved]
}
cd $::env(OUT_DIR)
