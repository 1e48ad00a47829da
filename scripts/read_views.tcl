# the levels' netlists and parasitics, as a sign-off run leaves them in
# VIEWS/LEVEL/layout/final.v and VIEWS/LEVEL/parasitics/CORNER.spef

# one corner's libraries and the levels, the first of which is the top,
# giving the partitions' instances in the top with their levels
proc read_views {views levels corner libs estimate} {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach level $levels {
    set netlist $views/$level/layout/final.v
    if {![file readable $netlist]} {
      error "no netlist of $level: $netlist"
    }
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
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# the sign-off constraints, read from the project's root as sign-off reads them
# (with ideal clocks the port budgets count from the ideal edge)
proc read_constraints {sdcs ideal} {
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  foreach sdc $sdcs {
    uplevel #0 [list source $sdc]
  }
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
}

# partition instance that holds a pin or instance name, or the top
proc level_of {name partitions} {
  set head [lindex [split $name /] 0]
  if {[dict exists $partitions $head]} {
    return $head
  }
  return top
}
