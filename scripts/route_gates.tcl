foreach liberty $::env(GATES_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(GATES_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fault_limit 20

proc figure { name value } {
  puts "gates: figure $name $value"
}

proc fault { name text } {
  global faults fault_limit
  if { [incr faults($name)] <= $fault_limit } {
    puts "gates: fault $name $text"
  }
}

proc microns { value } {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# macros
set site [[lindex [$block getRows] 0] getSite]
if { $::env(GATES_MACRO_GRID) == "rows" } {
  set step_x [$site getWidth]
  set step_y [$site getHeight]
} else {
  set step_x [$tech getManufacturingGrid]
  set step_y $step_x
}
figure macro_grid_um "[microns $step_x] [microns $step_y]"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
figure macros [llength $macros]
set faults(macro) 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isFixed] } {
    fault macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { ([$box xMin] < [$core xMin]) || ([$box yMin] < [$core yMin])
       || ([$box xMax] > [$core xMax]) || ([$box yMax] > [$core yMax]) } {
    fault macro "$name at ([microns [$box xMin]], [microns [$box yMin]]) ([microns [$box xMax]], [microns [$box yMax]]) lies outside the core"
  }
  if { (($x - [$core xMin]) % $step_x) || (($y - [$core yMin]) % $step_y) } {
    fault macro "$name at ([microns $x], [microns $y]) is off the grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fault macro "[$first getName] overlaps [$second getName]"
    }
  }
}
figure macro_faults $faults(macro)

# placement legality of every instance
set faults(placement) 0
set report $::env(GATES_OUT)/check_placement.rpt
file delete $report
if { [catch { check_placement -verbose -report_file_name $report } message] } {
  fault placement "check_placement: $message, see $report"
}
figure placement_faults $faults(placement)

# supply pins, each on its own supply net
set faults(supply) 0
set supply_pins 0
set supply_net(POWER) $::env(GATES_POWER)
set supply_net(GROUND) $::env(GATES_GROUND)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getName] != $supply_net($type) || [$net getSigType] != $type } {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
figure supply_pins $supply_pins

# supply nets, joined in metal from their pins to every cell
foreach type {POWER GROUND} {
  set net [$block findNet $supply_net($type)]
  if { $net == "NULL" } {
    fault supply "no net $supply_net($type)"
    continue
  }
  figure supply_terminals_$supply_net($type) [llength [$net getBTerms]]
  set report $::env(GATES_OUT)/power_grid_$supply_net($type).rpt
  file delete $report
  set options [list -net $supply_net($type) -error_file $report]
  if { !$::env(GATES_SUPPLY_PINS) } {
    lappend options -dont_require_terminals
  }
  if { [catch { check_power_grid {*}$options } message] } {
    fault supply "check_power_grid -net $supply_net($type): $message, see $report"
  }
}
figure supply_faults $faults(supply)

# signal nets with two pins or more, each with wire
set faults(routing) 0
set routed 0
set single 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $pins < 2 } {
    incr single
    continue
  }
  if { [$net getWire] == "NULL" } {
    fault routing "[$net getName] has $pins pins and no wire"
  } else {
    incr routed
  }
}
figure routed_nets $routed
figure nets_under_two_pins $single
source $::env(PNR_HOOKS)/wiring_faults.tcl
set wiring_faults [wiring_faults]
figure wiring_faults $wiring_faults
if { $wiring_faults != 0 } {
  fault routing "$wiring_faults wiring faults (opens, dead ends, rings or joints)"
}
figure routing_faults $faults(routing)

# endpoints without a constraint, in the flow's constraints behind the built tree
set ::clock_tree_built 1
puts "gates: section flow_sdc"
read_sdc $::env(GATES_FLOW_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
puts "gates: section unconstrained"
puts -nonewline $found
puts "gates: section end"

# check_setup also lists endpoints that only a set_max_delay times, so each gets its slack
foreach line [split $found "\n"] {
  if { ![string match "  *" $line] } {
    continue
  }
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  if { $endpoint == "" } {
    set endpoint [get_ports -quiet $name]
  }
  if { $endpoint == "" } {
    puts "gates: endpoint $name unknown"
  } else {
    puts "gates: endpoint $name [get_property $endpoint slack_max]"
  }
}

# constraints of each sign-off mode, for objects that they miss
foreach sdc $::env(GATES_MODE_SDCS) {
  puts "gates: section mode [file tail $sdc]"
  if { [catch { read_sdc $sdc } message] } {
    puts "gates: fault mode_sdc [file tail $sdc] stops: $message"
  }
  puts "gates: section end"
}

puts "gates: done"
