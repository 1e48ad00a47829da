source [file join [file dirname [info script]] read_views.tcl]

set levels $::env(LEVELS)
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set report [open $::env(REPORT) w]

# each latency is taken midway between early and late arrival, as the port
# budgets take it, so the derates count on neither side
proc latency {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc other {edge} {
  expr {$edge eq "rise" ? "fall" : "rise"}
}

proc count {table level} {
  expr {[dict exists $table $level] ? [dict size [dict get $table $level]] : 0}
}

proc stats {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# limits in ps, which CLOCK_LIMITS overrides by name
set limits {trunk 280 tree 320 insertion 650 partition_skew 60 hierarchy_skew 120}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name]} {
      error "CLOCK_LIMITS: no limit named $name"
    }
    dict set limits $name $value
  }
}

# the kit's libraries give timing groups on output ports, which are ignored
suppress_msg 1212

# design, propagated clocks
set partitions [read_views $::env(VIEWS) $levels $corner $::env(LIBS) $estimate]
read_constraints $::env(SDC) 0

# a load that the constraints set after the parasitics is timed wrongly
# until they are read again
read_parasitics $::env(VIEWS) [lindex $levels 0] $partitions $corner $estimate

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "[llength $clocks] clocks are defined, and the tree report takes exactly one"
}
set clock_port [get_name [lindex [get_property $clocks sources] 0]]

# arrivals are read below, so the timing is brought up to date first
with_output_to_variable timing { report_wns }

# sinks: edge-triggered flops and the register files' clock pins
set sinks {}
foreach {edge pins} [list rise [all_registers -edge_triggered -rise_clock $clocks -clock_pins] \
                          fall [all_registers -edge_triggered -fall_clock $clocks -clock_pins]] {
  foreach pin $pins {
    lappend sinks $pin $edge
  }
}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend sinks $pin rise
    }
  }
}
if {![llength $sinks]} {
  say "FAIL  no flop or register file is clocked by [get_name $clocks]"
  close $report
  exit 1
}

# walk each sink's clock path back to the clock pin. The cells on it make up
# the tree, and its last pin inside the sink's partition ends the trunk. A walk
# stops at a pin that an earlier walk passed, and takes that walk's entry.
set latencies [dict create]
set earliest [dict create]
set latest [dict create]
set entries [dict create]
set buffers [dict create]
set gates [dict create]
set passed [dict create]
set unclocked {}
foreach {pin edge} $sinks {
  set name [get_full_name $pin]
  set level [level_of $name $partitions]
  set value [latency $pin $edge]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$value eq "" || $path eq "NULL"} {
    lappend unclocked $name
    continue
  }
  dict lappend latencies $level $value
  if {![dict exists $earliest $level] || $value < [lindex [dict get $earliest $level] 0]} {
    dict set earliest $level [list $value $name]
  }
  if {![dict exists $latest $level] || $value > [lindex [dict get $latest $level] 0]} {
    dict set latest $level [list $value $name]
  }

  set here $edge
  set entry ""
  set previous [list $pin $edge]
  set walked {}
  foreach step [lrange [$path pins] 1 end] {
    if {[dict exists $passed "$step $here"]} {
      if {$entry eq ""} {
        set entry [dict get $passed "$step $here"]
      }
      break
    }
    set step_name [get_full_name $step]
    set step_level [expr {[string first / $step_name] < 0 ? "top" : [level_of $step_name $partitions]}]
    if {$step_level ne $level && $entry eq ""} {
      set entry $previous
    }
    if {[string first / $step_name] < 0} {
      break
    }
    lappend walked "$step $here"
    set cell [get_cells -of_objects $step]
    if {[get_property $step direction] eq "output"} {
      set kind [expr {[get_property $cell is_clock_gate] ? "gates" : "buffers"}]
      dict set $kind $step_level [file dirname $step_name] 1
    } elseif {[get_property $cell is_inverter]} {
      set here [other $here]
    }
    set previous [list $step $here]
  }
  foreach key $walked {
    dict set passed $key $entry
  }
  if {$level ne "top" && $entry ne ""} {
    dict lappend entries $level [latency {*}$entry]
  }
}

# report
set source [expr {$estimate ? "ESTIMATE from $::env(VIEWS)" : "views from $::env(VIEWS)"}]
say "clock tree of [lindex $levels 0] at $corner, clock [get_name $clocks] from pin $clock_port, $source"
say "latency midway between early and late arrival, in ps; limits: $limits"
say [format "%-8s %-14s %6s %5s %5s %7s %23s %23s %6s" instance level sinks bufs gates trunk \
  "tree min/mean/max" "insertion min/mean/max" skew]

set failures {}
set figures {}
set widest {}
set trunks [dict create]
set trees {}
set flat [expr {[dict size $partitions] > 0}]
set all {}
set untreed 0
foreach level [concat top [dict keys $partitions]] {
  set cell [expr {$level eq "top" ? [lindex $levels 0] : [dict get $partitions $level]}]
  set label [expr {$level eq "top" ? $cell : "$level ($cell)"}]
  if {![dict exists $latencies $level]} {
    if {$level ne "top"} {
      lappend failures "$label has no clocked sink"
    }
    continue
  }
  set values [dict get $latencies $level]
  lappend all {*}$values
  lassign [stats $values] low mean high
  set skew [expr {$high - $low}]
  if {$level ne "top" || !$flat} {
    dict set widest [format %.1f $skew] [expr {$flat ? $level : $cell}]
  }
  if {!$flat} {
    lappend figures [format "insertion %.1f" $high]
  }
  # without a tree the figures only show that it is missing, and no limit is judged
  set built [expr {[count $buffers $level] > 0}]
  if {!$built} {
    lappend failures "$label has no clock tree: no buffer lies between its clock pin and its sinks"
    incr untreed
  }

  set trunk ""
  set tree {}
  if {$built && !$flat} {
    # a partition alone, against the partition's share
    set tree [list $low $mean $high]
    if {$high > [dict get $limits tree]} {
      lappend failures [format "%s: insertion %.1f ps over the partition tree budget of %g" \
        $label $high [dict get $limits tree]]
    }
  } elseif {$built && $level ne "top"} {
    if {![dict exists $entries $level]} {
      lappend failures "$label: no clock path enters through $level/$clock_port"
    } else {
      set trunk [tcl::mathfunc::max {*}[dict get $entries $level]]
      set tree [lmap value [list $low $mean $high] { expr {$value - $trunk} }]
      dict set trunks $level [list $trunk [lindex $tree 2] $label]
      lappend trees [lindex $tree 2]
      if {[lindex $tree 2] > [dict get $limits tree]} {
        lappend failures [format "%s: tree %.1f ps over %g" $label [lindex $tree 2] [dict get $limits tree]]
      }
    }
  }
  if {$built && ($level ne "top" || !$flat) && $skew > [dict get $limits partition_skew]} {
    lappend failures [format "%s: skew %.1f ps over %g" $label $skew [dict get $limits partition_skew]]
  }
  if {$built && $flat && $high > [dict get $limits insertion]} {
    lappend failures [format "%s: insertion %.1f ps over %g" $label $high [dict get $limits insertion]]
  }

  set trunk_text [expr {$trunk eq "" ? "-" : [format %.1f $trunk]}]
  set tree_text [expr {[llength $tree] ? [format %.1f/%.1f/%.1f {*}$tree] : "-"}]
  say [format "%-8s %-14s %6d %5d %5d %7s %23s %23s %6.1f" [expr {$level eq "top" ? "-" : $level}] $cell \
    [llength $values] [count $buffers $level] [count $gates $level] $trunk_text $tree_text \
    [format %.1f/%.1f/%.1f $low $mean $high] $skew]
  puts $report "         earliest [lindex [dict get $earliest $level] 1], latest [lindex [dict get $latest $level] 1]"
}

# The builder delays the pins of partitions with shorter trees until their
# sinks meet the longest tree's, so a pin's arrival is the trunk plus that
# balance. The trunk is judged with the balance taken off.
set common {}
if {[dict size $trunks]} {
  set longest [tcl::mathfunc::max {*}$trees]
  dict for {level entry} $trunks {
    lassign $entry trunk tree label
    set balance [expr {$longest - $tree}]
    set shared [expr {$trunk - $balance}]
    lappend common $shared
    say [format "%-8s pin %.1f ps, balance %.1f ps to the longest tree, trunk %.1f ps" $level $trunk $balance $shared]
    if {$shared > [dict get $limits trunk]} {
      lappend failures [format "%s: trunk %.1f ps over %g (pin %.1f ps less balance %.1f ps)" \
        $label $shared [dict get $limits trunk] $trunk $balance]
    }
  }
}

if {$flat && [llength $all]} {
  lassign [stats $all] low mean high
  set skew [expr {$high - $low}]
  say [format "hierarchy: %d sinks, insertion %.1f/%.1f/%.1f ps, skew %.1f ps" [llength $all] $low $mean $high $skew]
  lappend figures [format "insertion %.1f" $high] [format "hierarchy skew %.1f" $skew]
  if {!$untreed && $skew > [dict get $limits hierarchy_skew]} {
    lappend failures [format "skew across the hierarchy %.1f ps over %g" $skew [dict get $limits hierarchy_skew]]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks have no clock arrival, such as [lindex $unclocked 0]"
}

foreach failure $failures {
  say "miss  $failure"
}
if {[dict size $widest]} {
  set skew [lindex [lsort -real -decreasing [dict keys $widest]] 0]
  lappend figures "partition skew $skew ([dict get $widest $skew])"
}
if {[llength $common]} {
  lappend figures [format "trunk %.1f" [tcl::mathfunc::max {*}$common]] [format "tree %.1f" [tcl::mathfunc::max {*}$trees]]
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
say "$verdict[expr {$estimate ? " (estimate)" : ""}]  clock tree of [lindex $levels 0] at $corner: [join $figures {, }]"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
