add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, the straps being the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# wide straps, since the top reads the partition's current at its centre row
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.976 -offset 1.5

# Where rows end at a memory, the regular pair nearest the end may cover the
# rails only in part; it then gets vias on few rows, and the rails' current
# runs up to 2.9 um to the next pair. The wide outline's clock taps and leaf
# buffers stand at those ends, which read its worst drop. With EQ_EDGE_STRAPS
# set, each row end at a memory gets a pair of its own, inside the rows,
# unless a regular pair lies wholly within EQ_EDGE_STRAP_REACH of the end.
if { [env_var_equals EQ_EDGE_STRAPS 1] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {round(0.408 * $dbu)}]
  set pair [expr {2 * $width + round(0.072 * $dbu)}]
  set pitch [expr {round(2.976 * $dbu)}]
  set first [expr {[$core xMin] + round(1.5 * $dbu) - $width / 2}]
  set inset [expr {round(0.05 * $dbu)}]
  set gap [expr {round(0.144 * $dbu)}]
  set reach [expr {round($::env(EQ_EDGE_STRAP_REACH) * $dbu)}]
  # row ends that are not the core's edges, with the direction into the rows
  set ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > [$core xMin] } {
      dict set ends [$box xMin] 1
    }
    if { [$box xMax] < [$core xMax] } {
      dict set ends [$box xMax] -1
    }
  }
  set added {}
  dict for {end side} $ends {
    # the regular pairs near this end
    set k [expr {($end - $first) / $pitch}]
    set regular {}
    for {set i [expr {$k - 2}]} {$i <= $k + 2} {incr i} {
      lappend regular [expr {$first + $i * $pitch}]
    }
    set covered 0
    foreach left $regular {
      set near [expr {$side > 0 ? $left - $end : $end - ($left + $pair)}]
      if { $near >= 0 && $near + $pair <= $reach } {
        set covered 1
      }
    }
    if { $covered } {
      continue
    }
    # step the new pair into the rows until it clears the regular pairs
    set step [expr {round(0.024 * $dbu)}]
    set left [expr {$side > 0 ? $end + $inset : $end - $inset - $pair}]
    while { 1 } {
      set clear 1
      foreach other $regular {
        if { $left < $other + $pair + $gap && $other < $left + $pair + $gap } {
          set clear 0
        }
      }
      if { $clear } {
        break
      }
      incr left [expr {$side * $step}]
    }
    set offset [expr {($left + $width / 2 - [$core xMin]) / double($dbu)}]
    add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.976 \
      -offset $offset -number_of_straps 1
    lappend added [format %.3f [expr {$left / double($dbu)}]]
  }
  utl::report "Edge strap pairs on M5 at [llength $added] row ends: $added"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories, whose M4 supply bars the M5 straps cross
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories [[$inst getMaster] getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo $halo
# one row of cuts on each crossing of a memory supply bar, and none over the
# bars' last 0.1 um: where a strap covers a bar only in part, the generated
# via is drawn over the whole 96 nm bar (an even multiple of the M4 width) and
# reaches 24 nm from the signal pins at the memory's edge
# the bar there is supply metal, so the V4 blockage costs no signal via; it
# leaves the supply nets out, or the router counts the cut spacing from the
# grid's next via to it (36 on the update partition)
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V4]
set bar_end [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach bar [$mpin getGeometry] {
        if { [[$bar getTechLayer] getName] ne "M4" } {
          continue
        }
        foreach {x1 x2} [list [$bar xMin] [expr { [$bar xMin] + $bar_end }] \
            [expr { [$bar xMax] - $bar_end }] [$bar xMax]] {
          set rect [odb::Rect $x1 [$bar yMin] $x2 [$bar yMax]]
          [$inst getTransform] apply $rect
          set blockage [odb::dbObstruction_create $block $cut_layer \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          $blockage setExceptPGNetsObstruction
        }
      }
    }
  }
}
add_pdn_connect -grid memory -layers {M4 M5} -max_rows 1 \
  -dont_use_vias {M5_M4widePWR.*}
