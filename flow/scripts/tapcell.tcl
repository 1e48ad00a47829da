set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# stock taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# taps by row, end caps excluded
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

# the stock pass leaves rows beside macros bare, often those under 14 um:
# put one tap in the middle of every row segment that has none inside its ends
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inner 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach span [dict get $taps_by_row [$box yMin]] {
      lassign $span low high
      if { $low > [$box xMin] && $high < [$box xMax] } {
        incr inner
      }
    }
  }
  if { $inner > 0 } {
    continue
  }
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set tap_sites [expr {[$tap_master getWidth] / $site_width}]
  if { $sites < 3 * $tap_sites } {
    utl::warn FLW 911 "Row [$row getName] is too short for a tap between its end caps."
    continue
  }
  set x [expr {[$box xMin] + (($sites - $tap_sites) / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SEGMENT_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::report "Added $added taps in row segments that had none."
