source $::env(FLOW_SCRIPTS)/clock_nets.tcl
set block [ord::get_db_block]

set memories [dict create]
foreach iterm $::memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set tap_masters {}
foreach name $::env(MEMORY_CLOCK_TAPS) {
  lappend tap_masters [[ord::get_db] findMaster $name]
}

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

# each memory gets a buffer of its own beside its clock pins, fed by a tap
# buffer that is hung on the tree further below
set memory_buffers {}
set index 0
dict for {name iterms} $memories {
  set box [[lindex $iterms 0] getBBox]
  set macro [[[lindex $iterms 0] getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set tap [odb::dbInst_create $block [lindex $tap_masters 0] memory_clock_tap_$index]
  $tap setLocation $x $pin_y
  $tap setPlacementStatus PLACED
  set feed [odb::dbNet_create $block memory_clock_feed_$index]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  lappend memory_buffers $name $buffer $tap
  incr index
}

proc clock_arrival_range { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc clock_net_depth { net } {
  set depth 0
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}

# nearest instance on a net to a memory buffer, and its distance in
# database units
proc net_nearest { net buffer } {
  lassign [$buffer getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match memory_clock_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if { $nearest == "" || $distance < [lindex $nearest 1] } {
      set nearest [list $inst $distance]
    }
  }
  return $nearest
}

# Each memory's tap hangs on the free net of the tree, and takes the size,
# that bring the memory's clock pins nearest the middle of the registers'
# arrivals. The net above the nearest leaf made the memories the latest sinks
# by 30 to 60 ps, since their buffer drives 50 fF where a leaf drives a few
# flops, and most memories of a column shared that net and its long wires.
# Hung on nets higher up, the memory buffers' wires slowed every register
# below by up to 50 ps, so the tap stands beside the net's nearest pin and
# loads the tree with its input alone. Arrivals are the late ones over every
# corner, from placement estimates, and the nearest few nets at each depth
# are tried.
if { [dict size $memories] > 0 } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sinks [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins]
  lassign [clock_arrival_range $sinks] register_min register_max
  set target [expr {($register_min + $register_max) / 2.0}]
  utl::report [format "Registers' late arrival %.1f to %.1f ps, memories aimed at %.1f ps." \
    $register_min $register_max $target]

  lassign [clock_tree_nets $::env(CLOCK_PORT)] leaves branches gated
  set candidates {}
  foreach net [concat $branches $leaves] {
    set driver [$net getFirstOutput]
    if { [lsearch -exact $gated $net] >= 0 || $driver == "NULL"
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lappend candidates [list $net [clock_net_depth $net]]
  }

  foreach {name buffer tap} $memory_buffers {
    set input [$tap findITerm A]
    set pins {}
    foreach iterm [dict get $memories $name] {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    set nearest {}
    foreach entry $candidates {
      lassign $entry net depth
      lassign [net_nearest $net $buffer] inst distance
      lappend nearest [list $depth $distance $net $inst]
    }
    set tried [dict create]
    set trials {}
    foreach entry [lsort -integer -index 1 $nearest] {
      set depth [lindex $entry 0]
      dict incr tried $depth
      if { [dict get $tried $depth] <= $::env(MEMORY_CLOCK_NETS_PER_DEPTH) } {
        lappend trials $entry
      }
    }
    set best ""
    foreach entry $trials {
      lassign $entry depth distance net inst
      $tap setLocation {*}[$inst getLocation]
      if { [$input getNet] != "NULL" } {
        $input disconnect
      }
      $input connect $net
      foreach master $tap_masters {
        $tap swapMaster $master
        estimate_parasitics -placement
        lassign [clock_arrival_range $pins] earliest latest
        set error [expr {abs($latest - $target)}]
        if { $best == "" || $error < [lindex $best 0] } {
          set best [list $error $master $entry $latest]
        }
      }
    }
    lassign $best error master entry arrival
    lassign $entry depth distance net inst
    $tap swapMaster $master
    $tap setLocation {*}[$inst getLocation]
    $input disconnect
    $input connect $net
    utl::report [format "%s clocked by %s through %s (%s) from %s, depth %d, %.1f um: %.1f ps" \
      $name [$buffer getName] [$tap getName] [$master getName] [$net getName] $depth \
      [expr {$distance / double($dbu)}] $arrival]
  }
  estimate_parasitics -placement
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
