set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# placement grid
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set ::grid [list $core_x $core_y $site_width $row_height]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc on_grid_x { x } {
  lassign $::grid core_x core_y site_width row_height
  return [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
}

proc on_grid_y { y } {
  lassign $::grid core_x core_y site_width row_height
  return [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
}

# the first signal pin on each routing direction must lie on a track of
# its layer
proc pins_on_tracks { inst } {
  set block [$inst getBlock]
  set checked {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set direction [$layer getDirection]
    if { $direction in $checked } {
      continue
    }
    lappend checked $direction
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if { $direction == "HORIZONTAL" } {
      lassign [$grid getGridPatternY 0] origin count step
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if { ($center - $origin) % $step != 0 } {
      return 0
    }
  }
  return 1
}

# a memory's pins end 24 nm short of its supply bars, so a via from the
# layer above must sit at the pin's outer end or up to 6 nm outside it,
# never further in, or its enclosure comes too near the bars; returns that
# distance, or -1
proc via_distance { inst } {
  set block [$inst getBlock]
  set macro [$inst getBBox]
  set tech [[ord::get_db] getTech]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    lassign [[$block findTrackGrid $above] getGridPatternX 0] origin count step
    set box [$iterm getBBox]
    if { [$box xMin] == [$macro xMin] } {
      set distance [expr {([$box xMin] - $origin) % $step}]
    } else {
      set distance [expr {($origin - [$box xMax]) % $step}]
    }
    return [expr {$distance <= round(0.006 * [$block getDbUnitsPerMicron]) ? $distance : -1}]
  }
  return 0
}

proc placed_well { inst } {
  if { ![pins_on_tracks $inst] } {
    return -1
  }
  if { $::env(FLOORPLAN_STYLE) == "top" } {
    return 0
  }
  return [via_distance $inst]
}

# macros sit on the placement grid with their pins on tracks: the nearest
# grid position that puts them there is taken
# y_steps and x_steps, when given, limit the search to one side, so that
# stacked macros never overlap and flush ones never leave the core
proc place { inst x y orient {y_steps {}} {x_steps {}} } {
  lassign $::grid core_x core_y site_width row_height
  set x [on_grid_x $x]
  set y [on_grid_y $y]
  set steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8}

  # the top's partitions stand in no row, and their widths are no
  # multiple of the track pitch, so they move by 2 nm
  if { $::env(FLOORPLAN_STYLE) == "top" } {
    set site_width 0.002
    set row_height 0.002
    lappend steps 9 -9 10 -10 11 -11 12 -12
  }
  # the first position that serves is taken, or with MACRO_VIA_AT_END the
  # one whose via lies nearest the pins' end
  set best ""
  if { $y_steps == {} } {
    set y_steps $steps
  }
  if { $x_steps == {} } {
    set x_steps $steps
  }
  foreach y_step $y_steps {
    foreach x_step $x_steps {
      $inst setPlacementStatus PLACED
      set location [list [expr {$x + $x_step * $site_width}] [expr {$y + $y_step * $row_height}]]
      if { [catch { place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location $location }] } {
        continue
      }
      set distance [placed_well $inst]
      if { $distance >= 0 && ($best == "" || $distance < [lindex $best 0]) } {
        set best [list $distance $location]
      }
      if { $best != "" && (!$::env(MACRO_VIA_AT_END) || [lindex $best 0] == 0) } {
        break
      }
    }
    if { $best != "" } {
      break
    }
  }
  if { $best == "" } {
    utl::error FLW 907 "No grid position near ($x, $y) puts the pins of [$inst getName] on tracks."
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orient -exact -location [lindex $best 1]
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  utl::report [format "%-48s %-4s %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# macros in slice or bank order
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
if { [llength $macros] == 0 } {
  utl::warn FLW 901 "No macros to place."
  return
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set back_to_back [expr {[on_grid_x [expr {$core_x + $macro_width}]] - $core_x}]
if { $back_to_back < $macro_width } {
  set back_to_back [expr {$back_to_back + $site_width}]
}

switch $::env(FLOORPLAN_STYLE) {
  eq_wide {
    # copies against one long edge, so that the rows beside them form one
    # strip along the arm, with their read pins turned toward that strip;
    # a copy's pins face its own slice
    set slice_pitch [expr {$die_width / 10.0}]
    set up {0 1 2 3 4 5 6 7 8}
    set down {0 -1 -2 -3 -4 -5 -6 -7 -8}
    set east {0 1 2 3 4 5 6 7 8}
    set west {0 -1 -2 -3 -4 -5 -6 -7 -8}
    set index 0
    foreach inst $macros {
      switch $::env(EQ_ARRANGEMENT) {
        outer_pairs {
          # back-to-back pairs at two slice pitches against the outer edge,
          # pin edges outward, upside down
          set x [expr {(2 * ($index / 2) + 1) * $slice_pitch - $macro_width}]
          if { $index % 2 == 0 } {
            place $inst $x $core_y MX $up $west
          } else {
            place $inst [expr {$x + $back_to_back}] $core_y R180 $up $east
          }
        }
        inner_pairs {
          # the same pairs flush against the inner edge, upright so that
          # their read pins face the strip along the outer edge
          set x [expr {(2 * ($index / 2) + 1) * $slice_pitch - $macro_width}]
          set y [expr {$core_top - $macro_height}]
          if { $index % 2 == 0 } {
            place $inst $x $y R0 $down $west
          } else {
            place $inst [expr {$x + $back_to_back}] $y MY $down $east
          }
        }
        outer_singles {
          # one copy a slice against the outer edge, at the slice's west
          # side, pins toward its rows
          place $inst [expr {$core_x + $index * $slice_pitch}] $core_y R180 $up $east
        }
        default {
          utl::error FLW 908 "Unknown EQ_ARRANGEMENT $::env(EQ_ARRANGEMENT) for eq_wide."
        }
      }
      incr index
    }
  }
  eq_tall {
    # column A flush against the outer (west) edge, then a pin strip and
    # column B, both with their pins facing east; slice 2p takes a copy in
    # A and slice 2p+1 one in B, pair p counted from the north
    set outer_copies {}
    set inner_copies {}
    set index 0
    foreach inst $macros {
      if { $index % 2 == 0 } {
        lappend outer_copies $inst
      } else {
        lappend inner_copies $inst
      }
      incr index
    }
    set outer_x $core_x
    set inner_x [expr {$outer_x + $macro_width + 2 * $::env(MACRO_ROWS_HALO_X) \
      + $::env(EQ_PIN_STRIP)}]
    set stack_gap $::env(EQ_STACK_GAP)
    set up {0 1 2 3 4 5 6 7 8}
    set down {0 -1 -2 -3 -4 -5 -6 -7 -8}
    set east {0 1 2 3 4 5 6 7 8}

    # B's copies stand in groups, north to south: the first group hangs
    # from the core's top, the last stands on its bottom and the others
    # are centred in the height left, so that the wires crossing B meet
    # one or two wide gaps instead of four narrow ones
    set groups $::env(EQ_INNER_GROUPS)
    set group_count [llength $groups]
    set inner_y [lrepeat 5 0]
    set first [lindex $groups 0]
    set last [lindex $groups end]
    set top $core_top
    for {set copy 0} {$copy < $first} {incr copy} {
      set box [place [lindex $inner_copies $copy] $inner_x [expr {$top - $macro_height}] MY $down]
      lset inner_y $copy [lindex $box 1]
      set top [expr {[lindex $box 1] - $stack_gap}]
    }
    set top [expr {$top + $stack_gap}]
    set bottom $core_y
    for {set copy 4} {$copy > 4 - $last} {incr copy -1} {
      set box [place [lindex $inner_copies $copy] $inner_x $bottom MY $up]
      lset inner_y $copy [lindex $box 1]
      set bottom [expr {[lindex $box 3] + $stack_gap}]
    }
    set bottom [expr {$bottom - $stack_gap}]
    set middle [expr {5 - $first - $last}]
    if { $middle > 0 } {
      set stacked [expr {$middle * $macro_height + ($middle - $group_count + 2) * $stack_gap}]
      set group_gap [expr {($top - $bottom - $stacked) / ($group_count - 1)}]
      set y [expr {$top - $group_gap}]
      set copy $first
      foreach size [lrange $groups 1 end-1] {
        for {set member 0} {$member < $size} {incr member} {
          set box [place [lindex $inner_copies $copy] $inner_x [expr {$y - $macro_height}] MY]
          lset inner_y $copy [lindex $box 1]
          set y [expr {[lindex $box 1] - $stack_gap}]
          incr copy
        }
        set y [expr {$y + $stack_gap - $group_gap}]
      }
    }

    # A's copies beside B's, or at the heights given when staggered, each
    # turned (MY or R180) so that its read pins lie next to the gap in B
    # that its lookup wires cross
    switch $::env(EQ_ARRANGEMENT) {
      outer_columns {
        set outer_y $inner_y
      }
      staggered_columns {
        set outer_y $::env(EQ_OUTER_Y)
      }
      default {
        utl::error FLW 909 "Unknown EQ_ARRANGEMENT $::env(EQ_ARRANGEMENT) for eq_tall."
      }
    }
    foreach inst $outer_copies y $outer_y orient $::env(EQ_OUTER_ORIENT) {
      set steps [expr {2 * $y + $macro_height > $core_top + $core_y ? $down : $up}]
      place $inst $outer_x $y $orient $steps $east
    }

    # left to itself the placer fills the pin strip with slice logic,
    # whose wires then cross B
    if { $::env(EQ_LOOKUP_REGION) } {
      source $::env(FLOW_SCRIPTS)/lookup_region.tcl
    }
  }
  upd {
    # four groups of four in the corners, pins toward the vertical centre line
    set group_size [expr {[llength $macros] / 4}]
    set gap $::env(UPD_PIN_GAP)
    set pitch [expr {$back_to_back + $gap}]
    set north_y [expr {$core_top - $::env(UPD_EDGE_STRIP) - $macro_height}]
    set south_y [expr {$core_y + $::env(UPD_EDGE_STRIP)}]
    set index 0
    foreach inst $macros {
      set group [expr {$index / $group_size}]
      set column [expr {$index % $group_size}]
      set y [expr {$group % 2 == 0 ? $north_y : $south_y}]
      if { $group < 2 } {
        place $inst [expr {$core_x + $column * $pitch}] $y MY
      } else {
        set x [expr {$core_right - $macro_width - $column * $pitch}]
        place $inst $x $y R0
      }
      incr index
    }
  }
  top {
    # the equalizer arms ring the update partition as a pinwheel; each arm's
    # place follows from its eq_index ties, which carry the instance number
    set band $::env(TOP_BAND)
    set channel $::env(TOP_CHANNEL)
    foreach inst $macros {
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      set index_pins {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [string match eq_index* $pin] } {
          lappend index_pins [list $pin $iterm]
        }
      }
      set index_pins [lmap entry [lsort -dictionary -index 0 $index_pins] { lindex $entry 1 }]
      if { [llength $index_pins] == 0 } {
        set centre [expr {$die_width / 2.0 - $width / 2.0}]
        place $inst $centre $centre R0
        continue
      }
      set arm 0
      foreach iterm [lreverse $index_pins] {
        set driver [[$iterm getNet] getFirstOutput]
        set tie [expr {$driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if { ![regexp {^TIE(HI|LO)} $tie -> level] } {
          utl::error FLW 905 "[$inst getName] has eq_index pins that no tie cell drives."
        }
        set arm [expr {2 * $arm + ($level == "HI")}]
      }
      set tall [expr {$height > $width}]
      set long [expr {max($width, $height)}]
      set short [expr {min($width, $height)}]
      if { $tall != ($arm % 2 == 0) } {
        utl::error FLW 906 "[$inst getName] is arm $arm but its outline is not [expr {$tall ? "wide" : "tall"}]."
      }
      switch $arm {
        0 { place $inst $band [expr {$band + $short + $channel}] R0 }
        1 { place $inst $band $band R0 }
        2 { place $inst [expr {$band + $long + $channel}] $band R180 }
        3 { place $inst [expr {$band + $short + $channel}] [expr {$band + $long + $channel}] R180 }
      }
    }
  }
  default {
    utl::error FLW 903 "Unknown FLOORPLAN_STYLE $::env(FLOORPLAN_STYLE)."
  }
}
