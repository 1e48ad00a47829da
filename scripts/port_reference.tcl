# Port budgets as sign-off counts them, for sessions in the router with one corner loaded.
#
# Sign-off's timer counts a delay with -reference_pin from the reference register's late clock
# arrival for setup and its early one for hold, inputs and outputs alike, with no credit for the
# common clock path. The router counts an output's from the opposite arrival and gives that credit,
# which put boundary_first_out[3] of luteq_eq_wide 36 ps below sign-off's slack. Each delay is
# therefore set again against the clock edge itself, with the reference's arrival added for
# inputs and taken off for outputs. The helper's own choice of register is not kept either,
# because in the router it counts the register files' clock pins into the mean.

namespace eval port_reference {}

# {pin {early late}} of the clock's rising edge at each pin, in the session's time unit
proc port_reference::rise_arrivals {clock pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found $pin [list $early $late]
    }
  }
  return $found
}

# a fall-active register's arrival, counted from the clock's falling edge
proc port_reference::fall_midpoint {clock pin} {
  set head "($clock v) r ---:--- f "
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  # the router's clocks have no waveform property, and every clock here falls at half its period
  set fall [expr {[get_property [get_clocks $clock] period] / 2}]
  expr {($early + $late) / 2 - $fall}
}

# Sign-off's reference among the given register clock pins: the rising-edge one whose arrival,
# midway between early and late, lies nearest the mean of them all. Macros and clock gates are
# no sinks of the tree and are left out. Returns {pin early late mean sinks}.
proc port_reference::choose {clock pins} {
  set block [ord::get_db_block]
  set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set sinks {}
  set midpoints {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    lappend sinks $pin
    if {$pin ni $rising} {
      set value [fall_midpoint $clock $pin]
      if {$value eq ""} {
        error "port reference: [get_full_name $pin] has no arrival of $clock"
      }
      lappend midpoints $value
    }
  }
  set arrivals [rise_arrivals $clock $sinks]
  foreach pin $sinks {
    if {$pin in $rising} {
      if {![dict exists $arrivals $pin]} {
        error "port reference: [get_full_name $pin] has no rising arrival of $clock"
      }
      lassign [dict get $arrivals $pin] early late
      lappend midpoints [expr {($early + $late) / 2}]
    }
  }
  if {![dict size $arrivals]} {
    error "port reference: none of [llength $pins] clock pins of $clock is a sink with a rising arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
  set ranked {}
  dict for {pin times} $arrivals {
    lassign $times early late
    lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] [get_full_name $pin] $early $late]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name early late
  list $name $early $late $mean [llength $midpoints]
}

# every recorded port delay with a reference pin, set again against the edge of its clock;
# returns the calls as they now stand
proc port_reference::apply {calls early late} {
  set result {}
  foreach call $calls {
    lassign $call command words
    if {"-reference_pin" ni $words} {
      lappend result $call
      continue
    }
    set clock ""
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word eq "-clock"} {
        set clock [lindex $words [incr index]]
      } elseif {$word eq "-reference_pin"} {
        incr index
      } elseif {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
      } elseif {$word eq "-add_delay"} {
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        error "$command $words: port_reference cannot carry $word"
      } else {
        lappend values $word
      }
    }
    if {$clock eq "" || [llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
      error "$command $words: no clock, delay and objects found"
    }
    lassign $values delay objects
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      $command -clock $clock -$side $value $objects
      lappend result [list $command [list -clock $clock -$side $value $objects]]
    }
  }
  return $result
}
