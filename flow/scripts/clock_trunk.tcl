source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# centre of a box, in database units
proc trunk_centre { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# point at a distance along a path of corner points
proc trunk_point { points distance } {
  set travelled 0
  for { set i 0 } { $i + 3 < [llength $points] } { incr i 2 } {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $travelled + $length >= $distance } {
      set t [expr {$length ? double($distance - $travelled) / $length : 0.0}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  lrange $points end-1 end
}

proc trunk_length { points } {
  set length 0
  for { set i 0 } { $i + 3 < [llength $points] } { incr i 2 } {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# distance along a path of its point nearest to (x, y), and the gap to it
proc trunk_project { points x y } {
  set best ""
  set travelled 0
  for { set i 0 } { $i + 3 < [llength $points] } { incr i 2 } {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set px [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set py [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    set gap [expr {abs($x - $px) + abs($y - $py)}]
    if { $best eq "" || $gap < [lindex $best 1] } {
      set best [list [expr {$travelled + abs($px - $x0) + abs($py - $y0)}] $gap]
    }
    set travelled [expr {$travelled + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $best
}

proc trunk_buffer { name master net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# buffers along a path from a driving net, one at each of the given
# distances; the run's nets are kept with the distance at which each starts
proc trunk_run { name net points distances } {
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set nets [list 0 $net]
  set index 0
  foreach distance $distances {
    lassign [trunk_point $points $distance] x y
    set net [trunk_buffer ${name}_$index $master $net $x $y]
    lappend nets $distance $net
    incr index
  }
  dict set ::trunk_runs $name [list $points $nets]
  return $net
}

proc trunk_steps { from to step } {
  set distances {}
  for { set distance $from } { $distance < $to } { set distance [expr {$distance + $step}] } {
    lappend distances $distance
  }
  return $distances
}

# net of a run at a distance along it
proc trunk_net_at { name distance } {
  lassign [dict get $::trunk_runs $name] points nets
  set found [lindex $nets 1]
  foreach { start net } $nets {
    if { $start <= $distance } {
      set found $net
    }
  }
  return $found
}

# run and distance along it nearest to a point
proc trunk_nearest { x y } {
  set best ""
  dict for { name run } $::trunk_runs {
    lassign [trunk_project [lindex $run 0] $x $y] distance gap
    if { $best eq "" || $gap < [lindex $best 2] } {
      set best [list $name $distance $gap]
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set ::trunk_runs [dict create]

# anchors
set port [$block findBTerm $::env(CLOCK_PORT)]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 801 "Clock trunk: no connected clock port $::env(CLOCK_PORT)."
}
set root [$port getNet]
lassign [trunk_centre [$port getBBox]] pin_x pin_y

set partitions {}
foreach iterm [$root getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partitions $iterm
  }
}
if { [llength $partitions] < 2 } {
  utl::error FLW 802 "Clock trunk: the clock reaches [llength $partitions] partitions, and a ring needs two or more."
}

lassign [trunk_centre $die] die_x die_y
set centre ""
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  if { [$box xMin] < $die_x && $die_x < [$box xMax] && [$box yMin] < $die_y && $die_y < [$box yMax] } {
    set centre [$iterm getInst]
  }
}
if { $centre eq "" } {
  utl::error FLW 803 "Clock trunk: no partition covers the die's centre, so there is nothing to ring."
}

# the ring runs in the middle of the narrowest channel round the centre
set inner [$centre getBBox]
set channel ""
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  if { [$iterm getInst] == $centre } {
    continue
  }
  foreach gap [list [expr {[$inner xMin] - [$box xMax]}] [expr {[$box xMin] - [$inner xMax]}] \
                    [expr {[$inner yMin] - [$box yMax]}] [expr {[$box yMin] - [$inner yMax]}]] {
    if { $gap > 0 && ($channel eq "" || $gap < $channel) } {
      set channel $gap
    }
  }
}
if { $channel eq "" } {
  utl::error FLW 804 "Clock trunk: no channel separates [$centre getName] from the other partitions."
}
set ring_x0 [expr {[$inner xMin] - $channel / 2}]
set ring_y0 [expr {[$inner yMin] - $channel / 2}]
set ring_x1 [expr {[$inner xMax] + $channel / 2}]
set ring_y1 [expr {[$inner yMax] + $channel / 2}]

# the west band lies between the core's edge and the westmost partition
set west [$die xMax]
foreach iterm $partitions {
  set west [expr {min($west, [[[$iterm getInst] getBBox] xMin])}]
}
set band_x0 [expr {([$core xMin] + $west) / 2}]
utl::report [format "Clock trunk: pin at (%.1f, %.1f), ring round %s at %.1f to %.1f by %.1f to %.1f um." \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] [$centre getName] \
  [expr {$ring_x0 / double($dbu)}] [expr {$ring_x1 / double($dbu)}] \
  [expr {$ring_y0 / double($dbu)}] [expr {$ring_y1 / double($dbu)}]]

# sinks leave the port before the trunk takes it
set sinks {}
foreach iterm [$root getITerms] {
  if { [lsearch -exact $partitions $iterm] < 0 } {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# trunk from the pin up the west band and along the south-west seam
set trunk [list $pin_x $pin_y $band_x0 $pin_y $band_x0 $ring_y0 $ring_x0 $ring_y0]
set trunk_end [trunk_length $trunk]
set ring_root [trunk_run trunk $root $trunk [concat [trunk_steps 0 $trunk_end $step] $trunk_end]]

# ring, as two arms from the south-west corner that meet at the north-east one
set west_arm [list $ring_x0 $ring_y0 $ring_x0 $ring_y1 $ring_x1 $ring_y1]
set south_arm [list $ring_x0 $ring_y0 $ring_x1 $ring_y0 $ring_x1 $ring_y1]
set arm_length [trunk_length $west_arm]
trunk_run west_arm $ring_root $west_arm [trunk_steps $step $arm_length $step]
trunk_run south_arm $ring_root $south_arm [trunk_steps $step $arm_length $step]

# the top's registers must be clocked about as late as the partitions' own
# registers, some 250 ps after their pins, so they hang on trees of their
# own from the ring's four corners, each behind a delay line that the
# balance lengthens. One tree from the south-west corner spanned the die,
# and global routing priced its long branches up to 75 ps above the
# placement estimate that the tree builder and the balance had worked on.
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::trunk_late_root [trunk_buffer clock_late_root $master $ring_root $ring_x0 $ring_y0]
set ::trunk_late_roots [list $::trunk_late_root]
set corners [list $ring_x0 $ring_y0]
set corner_nets [list $ring_root]
foreach { name distance x y } [list west_arm [expr {$ring_y1 - $ring_y0}] $ring_x0 $ring_y1 \
                                   west_arm $arm_length $ring_x1 $ring_y1 \
                                   south_arm [expr {$ring_x1 - $ring_x0}] $ring_x1 $ring_y0] {
  lappend ::trunk_late_roots [trunk_buffer clock_late_root_[llength $::trunk_late_roots] $master \
    [trunk_net_at $name $distance] $x $y]
  lappend corners $x $y
  lappend corner_nets [trunk_net_at $name $distance]
}

proc trunk_corner { corners x y } {
  set nearest 0
  set best ""
  set index 0
  foreach { corner_x corner_y } $corners {
    set gap [expr {abs($x - $corner_x) + abs($y - $corner_y)}]
    if { $best eq "" || $gap < $best } {
      set best $gap
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# partitions: a tap beside each clock pin, on the ring's nearest point
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_TAP_BUFFER)]
set ::trunk_partition_taps {}
foreach iterm $partitions {
  lassign [trunk_centre [$iterm getBBox]] x y
  lassign [trunk_nearest $x $y] name distance
  lassign [trunk_point [lindex [dict get $::trunk_runs $name] 0] $distance] tap_x tap_y
  set inst [$iterm getInst]
  set net [trunk_buffer clock_tap_[$inst getName] $tap_master [trunk_net_at $name $distance] $tap_x $tap_y]
  $iterm connect $net
  lappend ::trunk_partition_taps $net
}

# registers join the late trees; a clock gate takes a tap of its own on the
# ring, because the tree builder does not balance a gated tree against the
# tree above the gate when both are listed
set ::trunk_gate_taps {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    lassign [trunk_centre [$iterm getBBox]] x y
    $iterm connect [lindex $::trunk_late_roots [trunk_corner $corners $x $y]]
    continue
  }

  # The gate is copied for every ring corner whose registers it clocks, and
  # each copy stands beside a tap at that corner. One gate beside the ring's
  # west arm clocked the frame registers over the whole die, and at global
  # route they came 25 to 40 ps after the register trees.
  foreach pin [$gate getITerms] {
    if { [$pin isOutputSignal] } {
      set output $pin
    }
  }
  set groups [dict create]
  foreach sink [[$output getNet] getITerms] {
    if { [$sink isInputSignal] } {
      lassign [trunk_centre [$sink getBBox]] x y
      dict lappend groups [trunk_corner $corners $x $y] $sink
    }
  }
  set copies 0
  dict for { corner members } $groups {
    set copy $gate
    if { $copies } {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copies]
      foreach pin [$gate getITerms] {
        if { [$pin isInputSignal] && $pin != $iterm && [$pin getNet] != "NULL" } {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set gated [odb::dbNet_create $block [$gate getName]_copy_${copies}_clock]
      $gated setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $gated
      foreach sink $members {
        $sink disconnect
        $sink connect $gated
      }
    }
    lassign [lrange $corners [expr {2 * $corner}] [expr {2 * $corner + 1}]] tap_x tap_y
    set net [trunk_buffer clock_tap_[llength $::trunk_gate_taps] $tap_master \
      [lindex $corner_nets $corner] $tap_x $tap_y]
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    $copy setLocation [expr {$tap_x + [$tap_master getWidth]}] [expr {$tap_y - [[$gate getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend ::trunk_gate_taps $net
    incr copies
  }
}
set ::trunk_group_taps [concat $::trunk_late_roots $::trunk_gate_taps]
utl::report "Clock trunk: [dict size $::trunk_runs] runs, [llength $::trunk_partition_taps] partition taps,\
 [llength $::trunk_gate_taps] clock gate taps, [llength $sinks] sinks."

detailed_placement

# the tree builder grows the late trees and the trees behind the gates, and
# leaves the trunk, the ring and the partitions' taps as they stand
lassign [clock_tree_nets $::env(CLOCK_PORT)] leaves
set tree_nets {}
foreach net $leaves {
  if { [lsearch -exact $::trunk_partition_taps $net] < 0 } {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::report "Clock trunk: trees on [llength $tree_nets] nets."

# insertion delay of a partition's view, rise tables against input slew
proc trunk_view_insertion { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file extension $lib] eq ".gz" } {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if { ![regexp "cell\\s*\\(\"?[$master getName]\"?\\)" $text] } {
      continue
    }
    set templates [dict create]
    foreach { - name index } [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
      dict set templates $name [split $index ,]
    }
    set start -1
    unset -nocomplain found
    regexp -indices "pin\\s*\\(\"?$pin\"?\\)" $text found
    if { [info exists found] } {
      set start [lindex $found 0]
    }
    set result {}
    foreach kind { min_clock_tree_path max_clock_tree_path } {
      set at [string first "timing_type : $kind;" $text $start]
      if { $start < 0 || $at < 0 } {
        utl::error FLW 805 "Clock trunk: $lib gives no $kind for [$master getName]/$pin."
      }
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text - template values
      lappend result [dict get $templates $template] [split $values ,]
    }
    return $result
  }
  utl::error FLW 806 "Clock trunk: no slow view of [$master getName] among SLOW_LIB_FILES."
}

proc trunk_lookup { index values slew } {
  set last [expr {[llength $index] - 1}]
  for { set i 0 } { $i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc trunk_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late arrivals alone, since early ones come from whichever corner is
# fastest; a view's insertion is then taken with the late derate, as flat
# timing would take the partition's own tree
proc trunk_arrival { pin } {
  get_property $pin arrival_max_rise
}

# register clock pins under a net, through buffers, inverters and gates
proc trunk_group_sinks { net } {
  set pins {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] || [$master isBlock] } {
        lappend pins [trunk_pin $iterm]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# earliest and latest sink of a group, a partition's from its view
proc trunk_window { tap } {
  if { [lsearch -exact $::trunk_partition_taps $tap] >= 0 } {
    foreach iterm [$tap getITerms] {
      if { [$iterm isInputSignal] } {
        break
      }
    }
    lassign [dict get $::trunk_views [[$iterm getInst] getName]] index minimum - maximum
    set pin [trunk_pin $iterm]
    set slew [get_property $pin slew_max_rise]
    set arrival [trunk_arrival $pin]
    set derate $::env(CLOCK_TRUNK_LATE_DERATE)
    return [list [expr {$arrival + $derate * [trunk_lookup $index $minimum $slew]}] \
      [expr {$arrival + $derate * [trunk_lookup $index $maximum $slew]}]]
  }
  set arrivals [lmap pin [trunk_group_sinks $tap] { trunk_arrival $pin }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc trunk_middles { taps } {
  estimate_parasitics -placement
  set middles [dict create]
  foreach tap $taps {
    lassign [trunk_window $tap] early late
    dict set middles $tap [expr {($early + $late) / 2.0}]
  }
  return $middles
}

# a delay line of buffers ahead of the cell that drives a net
proc trunk_delay { net count } {
  set driver [[$net getFirstOutput] getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_DELAY_BUFFER) \
      -load_pins [list [trunk_pin [$driver findITerm A]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$::trunk_delays -net_name clock_delay_$::trunk_delays
    incr ::trunk_delays
  }
}

# after the trees, every group is delayed at its root (a late tree's, or
# a partition's or gate's tap) until its middle meets the latest group's
proc clock_trunk_balance { } {
  set ::trunk_views [dict create]
  foreach net $::trunk_partition_taps {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        dict set ::trunk_views [[$iterm getInst] getName] [trunk_view_insertion $iterm]
      }
    }
  }
  set_propagated_clock [all_clocks]
  set ::trunk_delays 0
  set taps [concat $::trunk_partition_taps $::trunk_group_taps]

  # one buffer on the south-west tree's line tells what a buffer adds
  set before [trunk_middles $taps]
  trunk_delay $::trunk_late_root 1
  set middles [trunk_middles $taps]
  set step [expr {max([dict get $middles $::trunk_late_root] - [dict get $before $::trunk_late_root], 1.0)}]
  utl::report [format "Clock trunk: a delay buffer adds %.1f ps." $step]
  dict for { tap middle } $middles {
    utl::report [format "Clock trunk: %s centred at %.1f ps." [$tap getName] $middle]
  }

  # the latest group sets the aim, and the others take the nearest whole
  # number of buffers towards it, so that none overshoots by more than half
  # a buffer and the aim stays where it is
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  for { set round 0 } { $round < 8 } { incr round } {
    set added 0
    dict for { tap middle } $middles {
      set count [expr {round(($target - $middle) / $step)}]
      if { $count > 0 } {
        trunk_delay $tap $count
        incr added $count
      }
    }
    set middles [trunk_middles $taps]
    utl::report [format "Clock trunk: round %d, %d delay buffers, groups centred at %.1f to %.1f ps against %.1f." \
      $round $added [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]] $target]
    if { !$added } {
      break
    }
  }
  utl::report "Clock trunk: $::trunk_delays delay buffers."
  detailed_placement
  estimate_parasitics -placement
}
