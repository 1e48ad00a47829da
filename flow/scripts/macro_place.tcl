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
proc place { inst x y orient } {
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
  foreach y_step $steps {
    foreach x_step $steps {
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
    # five back-to-back pairs, one per two slices, pin edges facing the gaps
    set slice_pitch [expr {$die_width / 10.0}]
    set y [expr {$die_height - $::env(EQ_INNER_STRIP) - $macro_height}]
    set index 0
    foreach inst $macros {
      set pair [expr {$index / 2}]
      set x [expr {(2 * $pair + 1) * $slice_pitch - $macro_width}]
      if { $index % 2 == 0 } {
        place $inst $x $y R0
      } else {
        place $inst [expr {$x + $back_to_back}] $y MY
      }
      incr index
    }
  }
  eq_tall {
    # two back-to-back columns near the east edge, the inner one turned
    # so that its pins face the strip along that edge
    set slice_pitch [expr {$die_height / 10.0}]
    set inner_x [expr {$die_width - $::env(EQ_INNER_STRIP) - $macro_width}]
    set outer_x [expr {$inner_x - $back_to_back}]
    set index 0
    foreach inst $macros {
      set pair [expr {$index / 2}]
      set band_top [expr {$die_height - 2 * $pair * $slice_pitch}]
      set y [expr {$band_top - $slice_pitch - $macro_height / 2.0}]
      if { $index % 2 == 0 } {
        place $inst $outer_x $y R0
      } else {
        place $inst $inner_x $y MY
      }
      incr index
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
