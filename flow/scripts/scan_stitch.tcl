set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)

# scan flops where global placement put them, along the core's long axis
set long_is_x [expr {[$core dx] >= [$core dy]}]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master findMTerm SI] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $long_is_x } {
    lappend flops [list $inst $x $y]
  } else {
    lappend flops [list $inst $y $x]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 941 "$total scan flops are too few for $chain_count chains."
}

# one band of the long axis per chain, snaking across the short axis in
# strips so that each hop is short
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set inverter_master [$db findMaster $::env(SCAN_INVERTER)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain length inverting_output first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set start [lindex $band 0 1]
  set keyed {}
  foreach flop $band {
    lassign $flop inst long short
    set row [expr {($long - $start) / $strip}]
    set order [expr {$row % 2 ? -$short : $short}]
    lappend keyed [list $inst $row $order]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # at the top the netlist already runs each chain from scan_in through
  # the partitions: the top's own flops go in front of the first one,
  # behind the port's buffer
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { [llength [$in_net getITerms]] == 1 } {
    set port_buffer [[lindex [$in_net getITerms] 0] getInst]
    if { ![string match BUF* [[$port_buffer getMaster] getName]] } {
      break
    }
    set in_net [[$port_buffer findITerm Y] getNet]
  }
  set onward {}
  foreach iterm [$in_net getITerms] {
    if { [[$iterm getInst] isBlock] } {
      lappend onward $iterm
      $iterm disconnect
    }
  }

  # the last partition's scan_out is far from the port, so at the top the
  # flop nearest the port is kept back to end the chain behind it
  set tail ""
  if { [llength $onward] > 0 } {
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set nearest ""
    foreach entry $keyed {
      lassign [[lindex $entry 0] getLocation] x y
      set distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
        set tail [lindex $entry 0]
      }
    }
    set keyed [lsearch -all -inline -not -index 0 $keyed $tail]
  }

  # scan_in, then QN of each flop into SI of the next
  set net $in_net
  foreach entry $keyed {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # every scan flop inverts, so a chain of odd length ends in an
  # inverter and one of even length in a buffer: no chain inverts end to end
  set length [llength $keyed]
  set inverting [expr {$length % 2}]
  if { [llength $onward] > 0 } {
    set end_net [odb::dbNet_create $block "scan_chain_${chain}_top"]
    foreach iterm $onward {
      $iterm connect $end_net
    }
  } else {
    set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$end_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { ![string match TIE* [[$driver getMaster] getName]] } {
        utl::error FLW 942 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell."
      }
      odb::dbInst_destroy $driver
    }
  }
  set master [expr {$inverting ? $inverter_master : $buffer_master}]
  set driver [odb::dbInst_create $block $master "scan_chain_${chain}_out"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $end_net
  set last_inst [lindex $keyed end 0]
  $driver setLocation {*}[$last_inst getLocation]
  $driver setPlacementStatus PLACED
  puts $report [format "%d %d %s %s %s" $chain $length [expr {$inverting ? "yes" : "no"}] \
    [[lindex $keyed 0 0] getName] [$last_inst getName]]

  # the kept flop takes the last partition's scan_out in front of the
  # port's buffer, and an inverter after it keeps the polarity
  if { $tail != "" } {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    while { ![[[$net getFirstOutput] getInst] isBlock] } {
      set port_buffer [[$net getFirstOutput] getInst]
      set net [[$port_buffer findITerm A] getNet]
    }
    if { $port_buffer == "" } {
      utl::error FLW 943 "scan_out\[$chain\] has no buffer behind the last partition."
    }
    set input [$port_buffer findITerm A]
    $input disconnect
    [$tail findITerm SI] connect $net
    set output [$tail findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$tail getName]_scan_q"]
      $output connect $net
    }
    set inverter [odb::dbInst_create $block $inverter_master "scan_chain_${chain}_tail"]
    [$inverter findITerm A] connect $net
    set tail_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
    [$inverter findITerm Y] connect $tail_net
    $input connect $tail_net
    $inverter setLocation {*}[$tail getLocation]
    $inverter setPlacementStatus PLACED
    puts $report [format "%d 1 no %s %s" $chain [$tail getName] [$tail getName]]
  }
}

# lockup latches where a chain leaves one partition for the next, open
# while the clock is low, so that skew between partitions cannot cost shift
# hold
set latch_master [$db findMaster $::env(SCAN_LOCKUP)]
set clock_net [[$block findBTerm $::env(SCAN_CLOCK)] getNet]
set latches 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match {scan_out\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set from_net [$iterm getNet]
    set into_partition 0
    foreach load [$from_net getITerms] {
      if { $load != $iterm && [[$load getInst] isBlock] } {
        set into_partition 1
      }
    }
    if { !$into_partition } {
      continue
    }
    set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]lockup"
    set latch [odb::dbInst_create $block $latch_master $name]
    set to_net [odb::dbNet_create $block "${name}_q"]
    foreach load [$from_net getITerms] {
      if { $load != $iterm } {
        $load disconnect
        $load connect $to_net
      }
    }
    [$latch findITerm D] connect $from_net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $to_net
    set pin_box [$iterm getBBox]
    $latch setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $latch setPlacementStatus PLACED
    incr latches
  }
}
close $report
utl::report "Stitched $total scan flops into $chain_count chains, with $latches lockup latches."
