source [file join [file dirname [info script]] read_views.tcl]

set levels $::env(LEVELS)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set port_range [expr {[info exists ::env(PORT_RANGE)] ? $::env(PORT_RANGE) : 80}]
set report [open $::env(REPORT) w]
set failures {}

# the kit's libraries give timing groups on output ports, which are ignored
suppress_msg 1212

# design
set partitions [read_views $views $levels $corner $::env(LIBS) $estimate]
read_constraints $::env(SDC) $ideal

# a load that the constraints set after the parasitics is timed wrongly
# until they are read again
read_parasitics $views [lindex $levels 0] $partitions $corner $estimate

# Port budgets count from the mean clock arrival at the lane's port registers, which are the top's
# own, as the top's sign-off reads them with its partitions as macros. Each delay is set again as
# sign-off counts it, from its reference register's arrival.
if {!$ideal} {
  source [file join [file dirname [info script]] port_reference.tcl]
  set port_registers [lsearch -all -inline -not [lmap pin [all_registers -clock_pins] { get_full_name $pin }] */*/*]
  lassign [port_reference::choose clk [get_pins $port_registers]] reference early late mean sinks
  set port_delays [port_reference::apply $port_delays $early $late]
  say [format "port reference %s, early %.1f late %.1f, mean of %d port registers %.1f" \
    $reference $early $late $sinks $mean]
}

# crossings count with the common clock path's pessimism removed
set sta_crpr_enabled 1

# the register files have a typical view only, so they keep the 10% derate of
# the partitions' constraints, which the top's constraints do not set
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set source [expr {$estimate ? "ESTIMATE from $views" : "views from $views"}]
set clocks [expr {$ideal ? "ideal clocks" : "propagated clocks, pessimism of common clock paths removed"}]
say "flat timing of [lindex $levels 0], mode $mode, corner $corner, $source, $clocks"
lassign [unannotated_loaded_drivers] unannotated loaded
say "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads"
if {[llength $loaded] && !$estimate} {
  lappend failures "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
}

# whole design: worst, total and count of failing endpoints
set figures {}
foreach delay {max min} check {setup hold} {
  set path [worst [find_timing_paths -path_delay $delay -group_path_count 1]]
  if {$path eq ""} {
    lappend failures "no $check path was found"
    continue
  }
  set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total [tcl::mathop::+ 0.0 {*}[lmap item $failing { get_property $item slack }]]
  set slack [get_property $path slack]
  say [format "%s: worst %.1f ps, total %.1f ps over %d failing endpoints" $check $slack $total [llength $failing]]
  say "  worst path [slack_text $path]"
  lappend figures [format "%s %.1f (total %.1f)" $check $slack $total]
  if {$slack < 0} {
    lappend failures [format "%s worst %.1f ps, total %.1f ps" $check $slack $total]
  }
  with_output_to_variable text { report_checks -path_delay $delay -format full_clock_expanded -digits 1 }
  puts $report $text
  puts $report "$check slack of every failing endpoint:"
  foreach line [lsort -real -index 0 [lmap item $failing { list [get_property $item slack] [slack_text $item] }]] {
    puts $report "  [lindex $line 1]"
  }
}

# partition crossings by class: from one instance to another, between an
# instance and the top's own registers, and between a port and an instance
set members [dict create]
foreach instance [dict keys $partitions] {
  dict set members $instance [get_cells $instance/*]
}
set top_cells {}
foreach cell [all_registers -cells] {
  if {[string first / [get_full_name $cell]] < 0} {
    lappend top_cells $cell
  }
}
set classes {}
foreach from [dict keys $partitions] {
  foreach to [dict keys $partitions] {
    if {$from ne $to} {
      lappend classes $from $to [list -from [dict get $members $from] -to [dict get $members $to]]
    }
  }
  lappend classes top $from [list -from $top_cells -to [dict get $members $from]]
  lappend classes $from top [list -from [dict get $members $from] -to $top_cells]
  lappend classes port $from [list -from [all_inputs -no_clocks] -to [dict get $members $from]]
  lappend classes $from port [list -from [dict get $members $from] -to [all_outputs]]
}

say "crossings: worst slack of each class in ps"
say [format "  %-8s %-8s %9s %9s" from to setup hold]
set crossed 0
set crossing {}
foreach {from to selection} $classes {
  set line [format "  %-8s %-8s" $from $to]
  set found 0
  foreach delay {max min} check {setup hold} {
    set path [worst [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]]
    if {$path eq ""} {
      append line [format " %9s" -]
      continue
    }
    set ends "[side_of [get_property $path startpoint] $partitions] -> [side_of [get_property $path endpoint] $partitions]"
    if {$ends ne "$from -> $to"} {
      error "crossing $from -> $to: its worst $check path runs $ends"
    }
    set slack [get_property $path slack]
    set found 1
    append line [format " %9.1f" $slack]
    dict set crossing $check "$from -> $to" $slack
  }
  if {$found} {
    incr crossed
    say $line
  }
}
if {!$crossed} {
  lappend failures "no path crosses a partition edge"
}
foreach check {setup hold} {
  if {[dict exists $crossing $check]} {
    set least [tcl::mathfunc::min {*}[dict values [dict get $crossing $check]]]
    lappend figures [format "crossings %s %.1f" $check $least]
  }
}

# every crossing endpoint, worst path each, for the report
set boundary {}
foreach instance [dict keys $partitions] {
  lappend boundary {*}[get_pins $instance/*]
}
foreach delay {max min} check {setup hold} {
  set lines {}
  foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set from [side_of [get_property $path startpoint] $partitions]
    set to [side_of [get_property $path endpoint] $partitions]
    lappend lines [list [get_property $path slack] "$from -> $to" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report "$check slack of every crossing endpoint ([llength $lines]):"
  foreach line [lsort -real -index 0 $lines] {
    puts $report [format "  %8.1f  %-18s %s -> %s" {*}$line]
  }
}

# port paths as constrained, then with each neighbour's clock at either end of
# its range: every maximum delay later and every minimum delay earlier. Only
# ports with a delay count, so rst_n and the clock are left out.
set delayed {set_input_delay {} set_output_delay {}}
foreach call $port_delays {
  dict lappend delayed [lindex $call 0] {*}[lindex $call 1 end]
}
set port_selections [list [list -from [lsort -unique [dict get $delayed set_input_delay]]] \
                          [list -to [lsort -unique [dict get $delayed set_output_delay]]]]
proc port_paths {label selections} {
  set found {}
  foreach delay {max min} check {setup hold} {
    foreach side {in out} selection $selections {
      if {![llength [lindex $selection 1]]} {
        continue
      }
      set path [worst [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]]
      if {$path eq ""} {
        error "no $check path $side of a port"
      }
      say [format "  %-16s %-5s %-3s %s" $label $check $side [slack_text $path]]
      dict set found $check $side [get_property $path slack]
    }
  }
  return $found
}

# Ranges by neighbour, as PATTERN=PS words on the port names; a bare number
# moves every port. Each delayed port must match exactly one pattern.
set interfaces {}
if {[string is double -strict $port_range]} {
  set interfaces [list * $port_range]
} else {
  foreach word $port_range {
    if {![regexp {^([^=]+)=([0-9.]+)$} $word -> pattern range]} {
      error "PORT_RANGE word '$word' is no PATTERN=PS"
    }
    lappend interfaces $pattern $range
  }
}
set members {}
foreach port [lsort -unique [concat {*}[dict values $delayed]]] {
  set name [get_full_name $port]
  set matched [lmap {pattern range} $interfaces { expr {[string match $pattern $name] ? $pattern : [continue]} }]
  if {[llength $matched] != 1} {
    error "port $name matches [llength $matched] of the ranges in PORT_RANGE"
  }
  dict lappend members [lindex $matched 0] $port
}

say "port paths, worst slack in ps"
set constrained [port_paths constrained $port_selections]

# The range that each neighbour's ports meet: a later clock costs input setup
# and output hold, an earlier one input hold and output setup.
say "neighbours' range met at the reference, in ps"
set met {}
foreach {pattern range} $interfaces {
  set ports [dict get $members $pattern]
  set selections [list [list -from [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]] \
                       [list -to [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]]]
  set found [port_paths $pattern $selections]
  set late {}
  set early {}
  foreach {check side} {setup in hold out} {
    if {[dict exists $found $check $side]} { lappend late [dict get $found $check $side] }
  }
  foreach {check side} {hold in setup out} {
    if {[dict exists $found $check $side]} { lappend early [dict get $found $check $side] }
  }
  set late [tcl::mathfunc::min {*}$late]
  set early [tcl::mathfunc::min {*}$early]
  say [format "  %-16s %3d ports  early %6.1f  late %6.1f  asked %g" $pattern [llength $ports] $early $late $range]
  lappend figures [format "%s %.1f/%.1f" $pattern $early $late]
}

# each neighbour's delays moved by its range
set all_delays $port_delays
set moved 0
foreach {pattern range} $interfaces {
  set own {}
  foreach call $all_delays {
    lassign $call command words
    set names [lmap port [lindex $words end] { expr {[string match $pattern [get_full_name $port]] ? $port : [continue]} }]
    if {[llength $names]} {
      lappend own [list $command [lreplace $words end end $names]]
    }
  }
  set port_delays $own
  incr moved [move_port_delays $range]
}
set port_delays $all_delays
if {!$moved} {
  lappend failures "the constraints set no port delay to move"
}
set least_range [tcl::mathfunc::min {*}[lmap {pattern range} $interfaces { set range }]]
set ranged [port_paths "ranged" $port_selections]
foreach check {setup hold} {
  set least [tcl::mathfunc::min {*}[dict values [dict get $ranged $check]]]
  lappend figures [format "ports %s %.1f" $check $least]
  foreach side {in out} {
    set shift [expr {[dict get $constrained $check $side] - [dict get $ranged $check $side]}]
    if {$shift < $least_range - 0.5} {
      lappend failures [format "moving the port delays by at least %g ps moved %s %s slack by only %.1f ps" \
        $least_range $check $side $shift]
    }
  }
  if {$least < 0} {
    lappend failures [format "port %s slack %.1f ps with the neighbours' clocks at their ranges (%s)" \
      $check $least $port_range]
  }
}
foreach delay {max min} selection $port_selections {
  with_output_to_variable text { report_checks -path_delay $delay {*}$selection -format full_clock_expanded -digits 1 }
  puts $report $text
}

foreach failure $failures {
  say "miss  $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
say "$verdict[expr {$estimate ? " (estimate)" : ""}]  flat timing $mode $corner: [join $figures {, }]"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
