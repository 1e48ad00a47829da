# setup slack falls by up to 10 ps from global routes to extracted wires,
# so timing is repaired once more on the routed layout
# port buffers were held through global routing so that its repair kept them;
# they stay held while the first pass may remove other buffers, and may then
# be resized by the second, which removes none; every port must still have
# one afterwards
proc port_buffers { held } {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend buffers [$bterm getName]
        $inst setDoNotTouch $held
      }
    }
  }
  return [lsort -unique $buffers]
}
set buffered [port_buffers 1]

# port budgets count from the routed tree's mean arrival, as sign-off takes
# them; the reference register chosen after the tree gave one update output
# 15 ps more slack than the one chosen on the final layout
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# hold buffers from the repair after the tree can stand on paths that later
# miss setup with hold to spare, and only a pass that may remove buffers
# takes them out
set ::routed_repair_removes_buffers 1
source $::env(PNR_HOOKS)/routed_repair.tcl

port_buffers 0
set ::routed_repair_removes_buffers 0
source $::env(PNR_HOOKS)/routed_repair.tcl
set kept [port_buffers 0]
if { $kept != $buffered } {
  utl::error FLW 901 "The routed repair left [llength $kept] of [llength $buffered] buffered ports with a buffer."
}
utl::report "Buffered ports after the routed repair: [llength $kept]."

# the repair routes again, so the router's report of the first pass is stale
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
