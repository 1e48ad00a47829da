# the levels' netlists and parasitics, as a sign-off run leaves them in
# VIEWS/LEVEL/layout/final.v and VIEWS/LEVEL/parasitics/CORNER.spef

proc say {text} {
  puts $text
  puts $::report $text
}

# where a file comes from, with links resolved, so that every figure names its data
proc origin {path} {
  set real [file normalize $path]
  while {[file type $real] eq "link"} {
    set real [file normalize [file join [file dirname $real] [file readlink $real]]]
  }
  format "%s (%s)" $real [clock format [file mtime $real] -format "%Y-%m-%d %H:%M"]
}

# one corner's libraries and the levels, the first of which is the top,
# giving the partitions' instances in the top with their levels
proc read_views {views levels corner libs estimate} {
  foreach lib $libs {
    if {![file readable $lib]} {
      error "no library $lib"
    }
    read_liberty $lib
  }
  foreach level $levels {
    set netlist $views/$level/layout/final.v
    if {![file readable $netlist]} {
      error "no netlist of $level: $netlist"
    }
    say "netlist $level: [origin $netlist]"
    read_verilog $netlist
  }
  set top [lindex $levels 0]
  link_design $top

  set partitions {}
  foreach cell [get_cells *] {
    set level [get_property $cell ref_name]
    if {$level in [lrange $levels 1 end]} {
      dict set partitions [get_full_name $cell] $level
    }
  }
  foreach level [lrange $levels 1 end] {
    if {$level ni [dict values $partitions]} {
      error "$top holds no instance of $level"
    }
  }

  read_parasitics $views $top $partitions $corner $estimate
  return $partitions
}

# each copy of a partition reads its level's parasitics under its own name
proc read_parasitics {views top partitions corner estimate} {
  foreach {instance level} [concat [list "" $top] $partitions] {
    set spef $views/$level/parasitics/$corner.spef
    if {![file readable $spef]} {
      if {$estimate} {
        puts "estimate: no parasitics for [expr {$instance eq "" ? $top : $instance}], its wires count as zero"
        continue
      }
      error "no parasitics of $level at $corner: $spef"
    }
    if {![info exists ::parasitics_said($spef)]} {
      say "parasitics $level at $corner: [origin $spef]"
      set ::parasitics_said($spef) 1
    }
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# drivers with loads that no parasitics reach mean a netlist and a SPEF of
# different layouts; open outputs (spare sum bits, unread SRAM words) are left out
proc unannotated_loaded_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded {}
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {$listed != $count} {
    error "report_parasitic_annotation counts $count unannotated drivers and lists $listed"
  }
  list $count $loaded
}

# the sign-off constraints, read from the project's root as sign-off reads them
# (with ideal clocks the port budgets count from the ideal edge). Port delays
# are recorded as they are set, so that they can be moved later.
proc read_constraints {sdcs ideal} {
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  set ::port_delays {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
      lappend ::port_delays [list %1$s $args]
      uplevel 1 [list ::recorded_%1$s {*}$args]
    } $command]
  }
  set status [catch {
    foreach sdc $sdcs {
      uplevel #0 [list source $sdc]
    }
  } message options]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
  if {$status} {
    return -options $options $message
  }
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
}

# every recorded port delay again, the maximum later and the minimum earlier
# by the given time, as a neighbour's clock at either end of its range would set them
proc move_port_delays {range} {
  set moved 0
  foreach call $::port_delays {
    lassign $call command words
    set flags {}
    set values {}
    set sides {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {-clock -reference_pin}} {
        lappend flags $word [lindex $words [incr index]]
      } elseif {$word in {-clock_fall -rise -fall -network_latency_included -source_latency_included}} {
        lappend flags $word
      } elseif {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        error "$command $words: the option $word cannot be moved"
      } else {
        lappend values $word
      }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
      error "$command $words: no delay and objects found"
    }
    lassign $values delay objects
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      set value [expr {$side eq "max" ? $delay + $range : $delay - $range}]
      $command {*}$flags -$side $value $objects
      incr moved
    }
  }
  return $moved
}

# partition instance that holds a pin or instance name, or the top
proc level_of {name partitions} {
  set head [lindex [split $name /] 0]
  if {[dict exists $partitions $head]} {
    return $head
  }
  return top
}

# as level_of, with ports apart from the top's own cells
proc side_of {pin partitions} {
  if {[get_property $pin is_port]} {
    return port
  }
  level_of [get_full_name $pin] $partitions
}

proc worst {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc slack_text {path} {
  if {$path eq ""} {
    return "no path"
  }
  format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
