set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# memories by column: A is the westmost, and the region runs from the core's
# west edge to the row halo in front of B's back
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}
set outer_x [tcl::mathfunc::min {*}[lmap inst $memories { [$inst getBBox] xMin }]]
set inner_x [tcl::mathfunc::max {*}[lmap inst $memories { [$inst getBBox] xMin }]]
set region_right [expr {$inner_x - round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# A's lookup stages: every cell from the copy's read data up to the first
# register (the byte select and the captured correction), and the tie cells
# of its write mask; the address registers stay with the slice, so 11
# address wires and 8 correction wires cross B for each copy of A
proc sequential { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

set members {}
foreach memory $memories {
  if { [[$memory getBBox] xMin] != $outer_x } {
    continue
  }
  set front {}
  foreach iterm [$memory getITerms] {
    if { [string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend front [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] $inst
        if { [sequential $inst] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  # the write mask's tie cells, one a pin after the floorplan's tie repair
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      dict set seen [[$driver getInst] getName] [$driver getInst]
    }
  }
  set count [dict size $seen]
  if { $count == 0 || $count > 400 } {
    utl::error FLW 931 "Lookup stage of [$memory getName] has $count cells."
  }
  lappend members {*}[dict values $seen]
}

# only the lookup stages may stand west of B
set region [odb::dbRegion_create $block lookup_outer]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $region_right [$core yMax]
set group [odb::dbGroup_create $region lookup_outer]
foreach inst $members {
  $group addInst $inst
}
utl::report "Lookup region: [llength $members] cells west of [format %.3f [expr {$region_right / double($dbu)}]] um."

# wires that cross B must take the gaps between its groups: the 0.96 um
# gaps inside a group (the least that keeps the pins on tracks) and the
# core margins above and below B hold too few tracks, so the horizontal
# layers are blocked there
set tech [[ord::get_db] getTech]
set column {}
foreach inst $memories {
  if { [[$inst getBBox] xMin] == $inner_x } {
    lappend column [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set column [lsort -integer -index 0 $column]
set die [$block getDieArea]
set spans [list [list [$die yMin] [lindex $column 0 0]]]
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  if { [lindex $upper 0] - [lindex $lower 1] < round(2.0 * $dbu) } {
    lappend spans [list [lindex $lower 1] [lindex $upper 0]]
  }
}
lappend spans [list [lindex $column end 1] [$die yMax]]
# the blockages stop short of B's pin edge, since its end pins lie 48 nm
# from the copies' corners and the router counts their spacing to a blockage
set inner_right [tcl::mathfunc::max {*}[lmap inst $memories { [$inst getBBox] xMax }]]
set inner_right [expr {$inner_right - round(0.1 * $dbu)}]
foreach span $spans {
  foreach layer {M2 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $inner_x [lindex $span 0] \
      $inner_right [lindex $span 1]
  }
}
utl::report "Crossing blockages over B: [llength $spans] spans on M2 and M4."

# keep the placer back from B's pin edge, where the copies' M4 pins turn
# onto M3 and M5; repair and the legalizer may still use these rows
if { $::env(EQ_PIN_EDGE_KEEPOUT) > 0 } {
  set keepout [expr {round($::env(EQ_PIN_EDGE_KEEPOUT) * $dbu)}]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  foreach inst $memories {
    set box [$inst getBBox]
    if { [$box xMin] != $inner_x } {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [$box yMin] \
      [expr {[$box xMax] + $halo + $keepout}] [$box yMax]]
    $blockage setSoft
  }
}
