# usage: tclsh scripts/port_budgets.tcl [--check DOCUMENT] LEVEL=SDC...
# The port delays of each level and mode, read from the constraints that its sign-off reads, as a
# reStructuredText table. Every command is replaced by one that records it, so no timer is needed.

set check ""
set modes {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--check"} {
    set check [lindex $argv [incr index]]
  } elseif {[regexp {^([^=]+)=(.+)$} $word -> level sdc]} {
    lappend modes $level $sdc
  } else {
    puts stderr "usage: tclsh scripts/port_budgets.tcl \[--check DOCUMENT\] LEVEL=SDC..."
    exit 2
  }
}

# objects stand as text
proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {names} { return [list clocks $names] }
proc get_lib_cells {names} { return [list lib_cells $names] }
proc all_inputs {args} { return [list ports [list [expr {"-no_clocks" in $args ? "every input but the clock" : "every input"}]]] }
proc all_outputs {} { return [list ports [list "every output"]] }

# commands that set no port delay
foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate set_case_analysis} {
  proc $command {args} {}
}
proc create_clock {args} {
  set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
}

# the sign-off helper gives the reference pin at the mean clock arrival of the port registers
rename source tcl_source
proc source {path} {
  if {[file tail $path] eq "sdc.tcl" && [string match /opt/signoff/* $path]} {
    proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin MEAN_ARRIVAL }
    return
  }
  uplevel #0 [list tcl_source $path]
}

proc record {direction words} {
  set side ""
  set reference ""
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -max - -min { set side [string range $word 1 end] }
      -clock { lappend reference "clock [lindex $words [incr index]]" }
      -reference_pin { lappend reference [lindex $words [incr index]] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$direction delay: option $word is not read"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]] || [lindex $values 1 0] ne "ports"} {
    error "$direction delay $words: no delay and ports"
  }
  lassign $values delay objects
  set group [lindex $objects 1]
  set key [list $group $direction]
  if {![dict exists $::rows $key]} {
    lappend ::order $key
  }
  foreach chosen [expr {$side eq "" ? {max min} : $side}] {
    dict set ::rows $key $chosen $delay
  }
  dict set ::rows $key reference $reference
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }

proc percent {delay} {
  set share [expr {100.0 * $delay / $::period}]
  set text [format %.2f $share]
  regsub {\.?0+$} $text "" text
  return "$text%"
}

proc picoseconds {delay} {
  set text [format %.2f $delay]
  regsub {\.?0+$} $text "" text
  return "$text ps"
}

proc budget {delay} {
  if {$delay eq ""} {
    return unchanged
  }
  if {$delay == 0} {
    return 0
  }
  return "[percent $delay] ([picoseconds $delay])"
}

# one table over every level and mode, ports in the order the constraints set them
set table [list [list Level Mode Ports Direction Maximum Minimum Reference]]
foreach {level sdc} $modes {
  set ::rows [dict create]
  set ::order {}
  set ::period ""
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    puts "port budgets: FAIL, $sdc: $message"
    exit 1
  }
  if {$::period eq "" || ![llength $::order]} {
    puts "port budgets: FAIL, $sdc sets no clock period or no port delay"
    exit 1
  }
  set mode [lindex [split [file rootname [file tail $sdc]] _] end]
  foreach key $::order {
    lassign $key group direction
    set row [dict get $::rows $key]
    # a group that only moves one side of an earlier group keeps the other
    foreach side {max min} {
      if {![dict exists $row $side]} {
        if {$key eq [lindex $::order 0]} {
          puts "port budgets: FAIL, $sdc sets no -$side delay on $group"
          exit 1
        }
        dict set row $side ""
      }
    }
    set reference [join [dict get $row reference] ", "]
    if {[string match "*MEAN_ARRIVAL" $reference]} {
      set reference "mean arrival of [lindex [dict get $row reference] 0 1]"
    }
    set ports [join [lmap pattern $group { expr {[string match "every *" $pattern] ? $pattern : "``$pattern``"} }] ", "]
    lappend table [list $level $mode $ports $direction [budget [dict get $row max]] [budget [dict get $row min]] $reference]
  }
}

set widths {}
foreach column [lindex $table 0] { lappend widths 0 }
foreach row $table {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc line {row widths} {
  string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] " "]
}
set lines [list $rule [line [lindex $table 0] $widths] $rule]
foreach row [lrange $table 1 end] {
  lappend lines [line $row $widths]
}
lappend lines $rule
set text [join $lines \n]
puts $text

if {$check ne ""} {
  set file [open $check]
  set document [read $file]
  close $file
  if {[string first $text $document] < 0} {
    puts "port budgets: FAIL, $check does not hold this table as it stands"
    exit 1
  }
  puts "port budgets: PASS, $check holds the table of [expr {[llength $table] - 1}] port groups"
}
