# a channel strap on the layer of a partition's edge pins can stand on the
# pin's own track, with the strap of the layer above along the edge, which
# shuts the pin in; such a strap is cut back 1 um from the pin, with its
# vias there, and keeps its other vias, since a channel's rails may hang on
# a single strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.1 * $dbu)}]
# a strap that ends within 0.3 um of a pin's end leaves the pin's escape
# wire a corner-spacing fault against its end (a channel's first M6 strap
# can lie 0.17 um from the edge), so its end is cut back as well
set end_clearance [expr {round(0.3 * $dbu)}]
set cut [expr {round(1.0 * $dbu)}]
set pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box yMin] > [$outline yMin] && [$box yMax] < [$outline yMax] } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set trimmed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    # vias removed with a strap may still stand further on in the list
    set removed [dict create]
    foreach shape [$swire getWires] {
      if { [dict exists $removed $shape] } {
        continue
      }
      if { [$shape isVia] || [[$shape getTechLayer] getDirection] != "VERTICAL" } {
        continue
      }
      foreach pin $pins {
        lassign $pin layer x0 y0 x1 y1
        if { [$shape getTechLayer] != $layer || [$shape xMin] >= $x1 + $clearance ||
             [$shape xMax] <= $x0 - $clearance || [$shape yMin] > $y1 + $end_clearance ||
             [$shape yMax] < $y0 - $end_clearance } {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx0 sy0 sx1 sy1
        if { $y1 - $clearance <= $sy0 } {
          lassign [list [expr {$y1 + $cut}] $sy1] keep0 keep1
        } else {
          lassign [list $sy0 [expr {$y0 - $cut}]] keep0 keep1
        }
        foreach via [$swire getWires] {
          # the strap's via stacks, with their M3 pads, are centred on it and
          # a few times its width; a rail's via array runs the whole row
          if { $via != $shape && [$via yMax] - [$via yMin] < $cut &&
               ([$via xMin] + [$via xMax]) / 2 >= $sx0 &&
               ([$via xMin] + [$via xMax]) / 2 <= $sx1 &&
               [$via xMax] - [$via xMin] <= 4 * ($sx1 - $sx0) &&
               [$via yMax] > $sy0 && [$via yMin] < $sy1 &&
               ([$via yMax] <= $keep0 || [$via yMin] >= $keep1) } {
            dict set removed $via 1
            odb::dbSBox_destroy $via
          }
        }
        set type [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        if { $keep1 > $keep0 } {
          odb::dbSBox_create $swire $layer $sx0 $keep0 $sx1 $keep1 $type
        }
        incr trimmed
        break
      }
    }
  }
}
utl::report "Straps cut back from partition edge pins: $trimmed."
