source [file join [file dirname [info script]] read_views.tcl]

set levels $::env(LEVELS)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set report [open $::env(REPORT) w]
set failures {}

# quadrants and the master banks they update
set quadrants {u_eq0 u_eq1 u_eq2 u_eq3}
set update_ports update_*
set updater u_upd
set bank_master fakeregfile_64x64

# die size, placed components and pins of a DEF, in um from the die's corner
proc def_read {path} {
  if {![file readable $path]} {
    error "no layout $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      || ![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    error "$path has no units or no rectangular die area"
  }
  set layout [dict create size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]]
  foreach section {COMPONENTS PINS} {
    set begin [string first "\n$section " $text]
    set end [string first "\nEND $section" $text $begin]
    if {$begin < 0 || $end < 0} {
      continue
    }
    foreach statement [split [string range $text [string first ";" $text $begin]+1 $end] ";"] {
      if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]
          || ![regexp {(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $statement -> x y orient]} {
        continue
      }
      set name [string map {\\ ""} $name]
      set x [expr {double($x - $x0) / $units}]
      set y [expr {double($y - $y0) / $units}]
      if {$section eq "COMPONENTS"} {
        dict set layout components $name [list $master $x $y $orient]
      } elseif {[regexp {DIRECTION\s+(\w+)} $statement -> direction]} {
        dict set layout pins $name [list $direction $x $y]
      }
    }
  }
  return $layout
}

proc placement {layout instance} {
  if {![dict exists $layout components $instance]} {
    error "the top's layout does not place $instance"
  }
  lrange [dict get $layout components $instance] 1 3
}

# a point of a child of the given size placed in its parent; the kit's rows
# allow no turn by 90 degrees
proc to_parent {point size place} {
  lassign $point px py
  lassign $size width height
  lassign $place x y orient
  switch $orient {
    N  { list [expr {$x + $px}] [expr {$y + $py}] }
    S  { list [expr {$x + $width - $px}] [expr {$y + $height - $py}] }
    FN { list [expr {$x + $width - $px}] [expr {$y + $py}] }
    FS { list [expr {$x + $px}] [expr {$y + $height - $py}] }
    default { error "orientation $orient is not handled" }
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the top's routed nets: their wiring by name, and the net on each partition pin
proc def_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    error "$path has no units"
  }
  set begin [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $begin]
  if {$begin < 0 || $end < 0} {
    error "$path has no NETS section"
  }
  set nets [dict create units $units wiring {} pins {}]
  foreach statement [split [string range $text [string first ";" $text $begin]+1 $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    set split [string first "+" $statement]
    set head [expr {$split < 0 ? $statement : [string range $statement 0 $split-1]}]
    foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
      dict set nets pins [string map {\\ ""} "$instance $pin"] $name
    }
    if {$split >= 0} {
      dict set nets wiring $name [string range $statement $split end]
    }
  }
  return $nets
}

# routed length of a net in um, over its wire segments; vias and patches add none
proc wire_length {nets name} {
  if {![dict exists $nets wiring $name]} {
    return 0.0
  }
  set total 0
  regsub -all {\m(ROUTED|NEW)\M} [dict get $nets wiring $name] "\x01" wiring
  foreach segment [lrange [split $wiring "\x01"] 1 end] {
    set last {}
    foreach {- x y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $segment] {
      if {[llength $last]} {
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        incr total [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  expr {double($total) / [dict get $nets units]}
}

# top-level nets of a timing path: those of the top's own cells, and those on the
# partition pins that the path passes, found from the partition's net named after its port
proc top_nets {path nets partitions} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $net]]
    set level [level_of $name $partitions]
    if {$level eq "top"} {
      set top $name
    } else {
      set key "$level [string range $name [string length $level]+1 end]"
      if {![dict exists $nets pins $key]} {
        continue
      }
      set top [dict get $nets pins $key]
    }
    if {$top ni $found} {
      lappend found $top
    }
  }
  return $found
}

proc path_wire {path nets partitions} {
  set total 0.0
  foreach net [top_nets $path $nets $partitions] {
    set total [expr {$total + [wire_length $nets $net]}]
  }
  return $total
}

# the data pins among a stage's endpoints; scan pins are left out, since the
# chains are stitched by location and would join unrelated stages
proc data_ends {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]
        || [get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# register stages from the update ports to the bank, as the pins that each
# stage ends on, keeping only registers that lead on to the bank
proc update_route {start bank_pins} {
  set bank [dict create]
  foreach pin $bank_pins {
    dict set bank [get_full_name $pin] 1
  }
  set from $start
  set stages {}
  set hits {}
  for {set hop 1} {$hop <= 6 && ![llength $hits]} {incr hop} {
    set ends [data_ends [get_fanout -from $from -endpoints_only -flat -trace_arcs enabled]]
    if {![llength $ends]} {
      return {}
    }
    lappend stages $ends
    foreach pin $ends {
      if {[dict exists $bank [get_full_name $pin]]} {
        lappend hits $pin
      }
    }
    set from [get_pins -of_objects [get_cells -of_objects $ends] -filter "direction == output"]
  }
  if {![llength $hits]} {
    return {}
  }
  set route [list $hits]
  set targets $hits
  for {set stage [expr {[llength $stages] - 2}]} {$stage >= 0} {incr stage -1} {
    set sources [dict create]
    foreach cell [get_fanin -to $targets -startpoints_only -flat -only_cells] {
      dict set sources [get_full_name $cell] 1
    }
    set targets {}
    foreach pin [lindex $stages $stage] {
      if {[dict exists $sources [file dirname [get_full_name $pin]]]} {
        lappend targets $pin
      }
    }
    set route [linsert $route 0 $targets]
  }
  return $route
}

# the kit's libraries give timing groups on output ports, which are ignored
suppress_msg 1212

# design
set partitions [read_views $views $levels $corner $::env(LIBS) $estimate]
read_constraints $::env(SDC) $ideal

# a load that the constraints set after the parasitics is timed wrongly
# until they are read again
read_parasitics $views [lindex $levels 0] $partitions $corner $estimate

set sta_crpr_enabled 1

# the register files have a typical view only, so they keep the 10% derate of
# the partitions' constraints, which the top's constraints do not set
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set source [expr {$estimate ? "ESTIMATE from $views" : "views from $views"}]
say "update paths of [lindex $levels 0] to the farthest master banks, mode $mode, corner $corner, $source"

# master banks in the top, from the updater's layout and its place in the top's
set top_layout [def_read $views/[lindex $levels 0]/layout/final.def]
set top_nets [def_nets $views/[lindex $levels 0]/layout/final.def]
set updater_level [dict get $partitions $updater]
set updater_layout [def_read $views/$updater_level/layout/final.def]
set file [open $::env(BANK_LEF)]
set text [read $file]
close $file
set macro [string first "MACRO $bank_master" $text]
if {$macro < 0 || ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [string range $text $macro end] -> bank_width bank_height]} {
  error "$::env(BANK_LEF) gives no size of $bank_master"
}
set banks {}
dict for {name value} [dict get $updater_layout components] {
  lassign $value master x y
  if {$master eq $bank_master} {
    set centre [list [expr {$x + $bank_width / 2.0}] [expr {$y + $bank_height / 2.0}]]
    dict set banks $name [to_parent $centre [dict get $updater_layout size] [placement $top_layout $updater]]
  }
}
if {![dict size $banks]} {
  error "the layout of $updater_level holds no $bank_master"
}
set figures [dict create]
set bank_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == $bank_master"] {
  dict set bank_cells [string map {\\ ""} [get_full_name $cell]] $cell
}

# each quadrant's route to its farthest bank, stage by stage
say "farthest bank: the largest Manhattan distance from the mean of the equalizer's update output pins"
say "to the centre of a $bank_master, both taken from the layouts and placed in the top"
foreach quadrant $quadrants {
  if {![dict exists $partitions $quadrant]} {
    lappend failures "$quadrant is not a partition of [lindex $levels 0]"
    continue
  }
  set level [dict get $partitions $quadrant]
  set layout [def_read $views/$level/layout/final.def]
  set points {}
  dict for {name value} [dict get $layout pins] {
    lassign $value direction x y
    if {[string match $update_ports $name] && $direction eq "OUTPUT"} {
      lappend points [to_parent [list $x $y] [dict get $layout size] [placement $top_layout $quadrant]]
    }
  }
  if {![llength $points]} {
    lappend failures "$level has no $update_ports output pins in its layout"
    continue
  }
  set mean [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set far ""
  dict for {name centre} $banks {
    if {$far eq "" || [distance $mean $centre] > [distance $mean [dict get $banks $far]]} {
      set far $name
    }
  }
  set bank_name $updater/$far
  dict set figures $quadrant bank [lindex [split $far .] 0]
  dict set figures $quadrant distance [distance $mean [dict get $banks $far]]
  if {![dict exists $bank_cells $bank_name]} {
    lappend failures "the netlist has no bank $bank_name"
    continue
  }
  say [format "%s: update pins at (%.1f, %.1f) um, farthest bank %s at (%.1f, %.1f) um, %.1f um away" \
    $quadrant {*}$mean $bank_name {*}[dict get $banks $far] [distance $mean [dict get $banks $far]]]

  set start [get_pins $quadrant/$update_ports -filter "direction == output"]
  set route [update_route $start [data_ends [get_pins -of_objects [dict get $bank_cells $bank_name]]]]
  if {![llength $route]} {
    lappend failures "no path leads from the update outputs of $quadrant to $bank_name within six register stages"
    continue
  }
  foreach delay {max min} check {setup hold} {
    set least ""
    for {set stage 0} {$stage < [llength $route]} {incr stage} {
      if {$stage == 0} {
        set selection [list -through $start -to [lindex $route 0]]
      } else {
        set selection [list -from [get_cells -of_objects [lindex $route $stage-1]] -to [lindex $route $stage]]
      }
      set path [worst [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]]
      if {$path eq ""} {
        say "  $check stage [expr {$stage + 1}] of [llength $route]: no path"
        lappend failures "$quadrant: stage [expr {$stage + 1}] to $bank_name has no $check path"
        continue
      }
      set wire [path_wire $path $top_nets $partitions]
      say [format "  %s stage %d of %d: %s, top-level wire %.1f um" $check [expr {$stage + 1}] [llength $route] \
        [slack_text $path] $wire]
      if {$stage == 0} {
        dict set figures $quadrant crossing_$check $wire
      }
      if {$least eq "" || [get_property $path slack] < [lindex $least 0]} {
        set least [list [get_property $path slack] $selection [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $wire]
      }
    }
    if {$least eq ""} {
      lappend failures "$quadrant: no $check path on the way to $bank_name"
      continue
    }
    say [format "  %s worst %s slack %.1f ps, %s -> %s, top-level wire %.1f um" $quadrant $check \
      {*}[lrange $least 0 0] {*}[lrange $least 2 4]]
    dict set figures $quadrant $check [lindex $least 0]
    dict set figures $quadrant ${check}_path [lrange $least 2 4]
    if {[lindex $least 0] < 0} {
      lappend failures [format "%s: %s slack %.1f ps on the way to %s" $quadrant $check [lindex $least 0] $bank_name]
    }
    with_output_to_variable text [list report_checks -path_delay $delay {*}[lindex $least 1] \
      -format full_clock_expanded -digits 1]
    puts $report $text
  }
}

# one row a quadrant, for the integration notes
say "row  quadrant | farthest bank | distance um | $corner setup ps | $corner hold ps | worst setup start -> end | top wire um | crossing wire um"
dict for {quadrant values} $figures {
  if {![dict exists $values setup_path] || ![dict exists $values hold]} {
    continue
  }
  lassign [dict get $values setup_path] start end wire
  say [format "row  %s | %s | %.1f | %.1f | %.1f | %s -> %s | %.1f | %.1f" $quadrant $updater/[dict get $values bank] \
    [dict get $values distance] [dict get $values setup] [dict get $values hold] $start $end $wire \
    [dict get $values crossing_setup]]
}

foreach failure $failures {
  say "miss  $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary {}
dict for {quadrant values} $figures {
  set text "$quadrant [dict get $values bank]"
  foreach check {setup hold} {
    if {[dict exists $values $check]} {
      append text [format " %s %.1f" $check [dict get $values $check]]
    }
  }
  lappend summary $text
}
say "$verdict[expr {$estimate ? " (estimate)" : ""}]  bank paths $mode $corner: [join $summary {, }]"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
