source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]

# each memory gets a buffer of its own beside its clock pins, driven from
# the net above the nearest leaf that no clock gate stands above, so that it
# sits at the registers' level of the tree
lassign [clock_tree_nets $::env(CLOCK_PORT)] leaves branches gated
set parents {}
foreach net $leaves {
  if { [lsearch -exact $gated $net] >= 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set input [[$driver getInst] findITerm A]
  lassign [[$driver getInst] getLocation] x y
  lappend parents [list [$input getNet] $x $y]
}
set memories [dict create]
foreach iterm $::memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]

# a memory's clock buffer switches 50 fF and leads the rails' static drop,
# so it sits centred under the nearest pair of supply straps
set pair_centres {}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == $::env(MEMORY_CLOCK_STRAP_LAYER)
        && [$sbox getDY] > [$sbox getDX] } {
      lappend pair_centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
}
set vss_centres {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == $::env(MEMORY_CLOCK_STRAP_LAYER)
        && [$sbox getDY] > [$sbox getDX] } {
      lappend vss_centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
}
set pairs {}
foreach centre [lsort -unique -integer $pair_centres] {
  set partner ""
  foreach other $vss_centres {
    if { $partner == "" || abs($other - $centre) < abs($partner - $centre) } {
      set partner $other
    }
  }
  if { $partner != "" } {
    lappend pairs [expr {($centre + $partner) / 2}]
  }
}
utl::report "Supply strap pairs on $::env(MEMORY_CLOCK_STRAP_LAYER): [llength $pairs]."
set index 0
dict for {name iterms} $memories {
  set box [[lindex $iterms 0] getBBox]
  set macro [[[lindex $iterms 0] getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach entry $parents {
    lassign $entry net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
      set parent $net
    }
  }
  set offset [expr {round(2.0 * $dbu)}]
  set width [$buffer_master getWidth]
  if { $pin_x - [$macro xMin] < [$macro xMax] - $pin_x } {
    set x [expr {[$macro xMin] - $offset - $width}]
    set side -1
  } else {
    set x [expr {[$macro xMax] + $offset}]
    set side 1
  }
  set snapped ""
  foreach centre $pairs {
    set left [expr {$centre - $width / 2}]
    if { $side * ($left - $x) >= 0 && ($snapped == "" || abs($left - $x) < abs($snapped - $x)) } {
      set snapped $left
    }
  }
  if { $snapped != "" } {
    set x $snapped
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::report [format "%s clocked by %s from %s, %.1f um from the leaf buffer" $name \
    [$buffer getName] [$parent getName] [expr {$nearest / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# a memory clock pin loads 25 fF, so the tree is evened out again with
# the memories on it
source $::env(PNR_HOOKS)/clock_tree_repair.tcl
detailed_placement

if { [env_var_equals CLOCK_TRUNK 1] } {
  clock_trunk_balance
}

# double width and spacing on the tree above its leaves, on the layers
# that the tree is routed on
create_ndr -name clock_double -width "$::env(CLOCK_NDR_LAYERS) *2" \
  -spacing "$::env(CLOCK_NDR_LAYERS) *2"
lassign [clock_tree_nets $::env(CLOCK_PORT)] leaves branches
foreach net $branches {
  assign_ndr -ndr clock_double -net [$net getName]
}
utl::report "Clock nets: [llength $leaves] leaves, [llength $branches] with the double rule."

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "clock tree, before repair"
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree, after repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
