source [file join [file dirname [info script]] load_top.tcl]
set out [open $::env(OUT) w]
set started [clock seconds]

proc name {object} { get_full_name $object }

proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  list $early $late
}

proc is_hold {cell} { regexp {^hold\d+$} [get_full_name $cell] }

# hold buffers and their nets
set holds [get_cells -regexp {hold\d+}]
foreach cell $holds {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects [get_nets -of_objects $input]]
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $output]]
  set cell_delay ""
  puts $out [join [list buffer [name $cell] [get_property $cell ref_name] [join [lmap d $driver {name $d}] " "] \
    [join [concat [lmap l $loads {name $l}] [lmap p $ports {name $p}]] " "]] \t]
}

# endpoints reached through the last buffer of each chain
set endpoints {}
foreach cell $holds {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set last 0
  foreach load $loads {
    if {![is_hold [get_cells -of_objects $load]]} { set last 1 }
  }
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} { set last 1 }
  if {!$last} continue
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 500 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    lappend reached [name $pin]
    dict set endpoints [name $pin] $pin
  }
  puts $out [join [list reach [name $cell] [join $reached " "]] \t]
}
puts "endpoints [dict size $endpoints] after [expr {[clock seconds] - $started}] s"

# worst hold path of each endpoint, with the buffers' share of it
proc path_line {tag end} {
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set first [lindex $points 0]
  set buffers 0
  set buffer_delay 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_cells -quiet -of_objects $pin] ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[is_hold $cell]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set capture_pin [get_property $end endpoint_clock_pin]
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [concat [list [name $capture_pin]] [arrivals $capture_pin]]
  } else {
    set capture [list - "" ""]
  }
  if {[get_property $start direction] eq "input" && [get_ports -quiet [name $start]] ne ""} {
    set launch [list [name $start] [get_property $first arrival] [get_property $first arrival]]
  } else {
    # the startpoint is the output pin, so the clock is read at the cell's own clock pin
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] 0]
    if {$clock_pin eq ""} { error "no clock pin on the cell of [name $start]" }
    set launch [concat [list [name $clock_pin]] [arrivals $clock_pin]]
  }
  join [list $tag [name [get_property $end endpoint]] {*}$launch {*}$capture \
    [get_property $end arrival] [get_property $end required] [get_property $end slack] \
    $buffers $buffer_delay] \t
}

dict for {label pin} $endpoints {
  set end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$end eq ""} {
    puts $out [join [list hold $label none] \t]
    continue
  }
  puts $out [path_line hold $end]
  set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
  puts $out [join [list setup $label [expr {$setup eq "" ? "none" : [get_property $setup slack]}]] \t]
}
puts "hold paths after [expr {[clock seconds] - $started}] s"

# every register's clock, and its worst setup and hold as launch and capture
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  lassign [arrivals $pin] early late
  set data [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
  set hold_in ""
  set setup_in ""
  foreach d $data {
    set h [lindex [find_timing_paths -path_delay min -to $d] 0]
    if {$h ne ""} { set s [get_property $h slack]; if {$hold_in eq "" || $s < $hold_in} { set hold_in $s } }
    set m [lindex [find_timing_paths -path_delay max -to $d] 0]
    if {$m ne ""} { set s [get_property $m slack]; if {$setup_in eq "" || $s < $setup_in} { set setup_in $s } }
  }
  set h [lindex [find_timing_paths -path_delay min -from $pin] 0]
  set hold_out [expr {$h eq "" ? "" : [get_property $h slack]}]
  set m [lindex [find_timing_paths -path_delay max -from $pin] 0]
  set setup_out [expr {$m eq "" ? "" : [get_property $m slack]}]
  puts $out [join [list clock [name $pin] [get_property $cell ref_name] $early $late \
    [get_property $pin slew_max_rise] $hold_in $setup_in $hold_out $setup_out] \t]
}
puts "registers after [expr {[clock seconds] - $started}] s"

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
close $out
