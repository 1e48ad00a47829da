set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set style $::env(FLOORPLAN_STYLE)
set pitch_layer [$tech findLayer $::env(PIN_LAYER_NORTH_SOUTH)]
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * [$pitch_layer getPitch] / double($dbu)}]

# port bits by bus name, in index order
set ::pin_ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    dict lappend ::pin_ports $base [list $index $name]
  } else {
    dict lappend ::pin_ports $name [list 0 $name]
  }
}
dict for {base bits} $::pin_ports {
  dict set ::pin_ports $base [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc bits { base } {
  if { ![dict exists $::pin_ports $base] } {
    utl::error FLW 921 "Port $base is not in the netlist."
  }
  return [dict get $::pin_ports $base]
}

# pins wanted: name, edge (N S E W) and a target position along that edge
set ::pin_wanted {}

proc want { name edge position } {
  lappend ::pin_wanted [list $name $edge $position]
}

proc want_spread { names edge low high } {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    want $name $edge [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

switch -glob $style {
  eq_* {
    # arm frame: along runs from the near end (slice 0) to the far end
    # (slice 9), across from the outer edge to the inner edge; the tall
    # outline runs its slices from north to south
    if { $style == "eq_wide" } {
      set ::arm_length $die_width
      set ::arm_sides {inner N outer S far E}
      set ::arm_flip 0
    } else {
      set ::arm_length $die_height
      set ::arm_sides {inner E outer W far S}
      set ::arm_flip 1
    }
    set length $::arm_length
    set slice_pitch [expr {$length / 10.0}]

    proc arm { names side low high } {
      set edge [dict get $::arm_sides $side]
      if { $::arm_flip && $side != "far" } {
        lassign [list [expr {$::arm_length - $high}] [expr {$::arm_length - $low}]] low high
        set names [lreverse $names]
      }
      want_spread $names $edge $low $high
    }

    # inner edge: updates beside their slices, refresh facing the update partition
    for {set slice 0} {$slice < 10} {incr slice} {
      set names [list [lindex [bits update_valid] $slice]]
      lappend names {*}[lrange [bits update_pattern] [expr {10 * $slice}] [expr {10 * $slice + 9}]]
      lappend names {*}[lrange [bits update_error] [expr {9 * $slice}] [expr {9 * $slice + 8}]]
      arm $names inner [expr {$slice * $slice_pitch}] [expr {($slice + 1) * $slice_pitch}]
    }
    set refresh [concat [bits refresh_valid] [bits refresh_address] [bits refresh_data]]
    arm $refresh inner [expr {$length - $::env(EQ_REFRESH_SPAN)}] $length
    arm [bits clk] inner [expr {$length / 2.0 - 1}] [expr {$length / 2.0 + 1}]

    # boundary decisions: from the previous arm beside slice 0, to the next
    # at the far end; the far offset of one outline must equal the inner
    # offset of the other, because the far end abuts the next arm's inner edge
    set offset $::env(EQ_BOUNDARY_OFFSET)
    set far_offset $::env(EQ_BOUNDARY_FAR_OFFSET)
    set boundary_span [expr {16 * $pin_pitch}]
    arm [concat [bits boundary_prev_in] [bits boundary_first_out]] inner \
      $offset [expr {$offset + $boundary_span}]
    arm [concat [bits boundary_last_out] [bits boundary_next_in]] far \
      $far_offset [expr {$far_offset + $boundary_span}]

    # window samples beside the slice they centre on (the post-cursor
    # history before slice 0, the pre-cursor tail after slice 9), decisions
    # beside their slice, frame control and the buses in the middle; they
    # go to the outer edge only where no memory stands between it and the
    # logic, since the top can reach either edge over the arm
    set sample_side $::env(EQ_SAMPLE_EDGE)
    set window [bits window_data]
    set samples [expr {[llength $window] / 8}]
    set history [expr {$samples - 12}]
    set tail 2
    for {set sample 0} {$sample < $samples} {incr sample} {
      set names [lrange $window [expr {8 * $sample}] [expr {8 * $sample + 7}]]
      if { $sample < $history } {
        set low [expr {$sample * $slice_pitch / $history}]
        set high [expr {$low + $slice_pitch / $history}]
      } elseif { $sample >= $history + 10 } {
        set low [expr {$length - ($samples - $sample) * $slice_pitch / $tail}]
        set high [expr {$low + $slice_pitch / $tail}]
      } else {
        set low [expr {($sample - $history) * $slice_pitch}]
        set high [expr {$low + $slice_pitch}]
      }
      arm $names $sample_side $low $high
    }
    for {set slice 0} {$slice < 10} {incr slice} {
      set names [lrange [bits decision_data] [expr {2 * $slice}] [expr {2 * $slice + 1}]]
      arm $names $sample_side [expr {($slice + 0.4) * $slice_pitch}] [expr {($slice + 0.6) * $slice_pitch}]
    }
    set control {}
    foreach base {frame_advance tap_apply decision_valid rst_n eq_index
      reg_request_valid reg_request_write reg_request_address reg_request_data
      reg_response_valid reg_response_data scan_en scan_in scan_out} {
      lappend control {*}[bits $base]
    }
    set half [expr {[llength $control] * $pin_pitch}]
    arm $control $sample_side [expr {$length / 2.0 - $half}] [expr {$length / 2.0 + $half}]
  }
  upd {
    # each side faces one equalizer, in that equalizer's slice direction
    set side $die_width
    set ::upd_side $side
    set ::upd_faces {0 {W down} 1 {S up} 2 {E up} 3 {N down}}

    proc face { names arm low high } {
      lassign [dict get $::upd_faces $arm] edge direction
      if { $direction == "down" } {
        lassign [list [expr {$::upd_side - $high}] [expr {$::upd_side - $low}]] low high
        set names [lreverse $names]
      }
      want_spread $names $edge $low $high
    }

    set slice_pitch [expr {$side / 10.0}]
    for {set symbol 0} {$symbol < 40} {incr symbol} {
      set arm [expr {$symbol / 10}]
      set slice [expr {$symbol % 10}]
      set names [list [lindex [bits update_valid] $symbol]]
      lappend names {*}[lrange [bits update_pattern] [expr {10 * $symbol}] [expr {10 * $symbol + 9}]]
      lappend names {*}[lrange [bits update_error] [expr {9 * $symbol}] [expr {9 * $symbol + 8}]]
      face $names $arm [expr {$slice * $slice_pitch}] [expr {($slice + 1) * $slice_pitch}]
    }
    for {set arm 0} {$arm < 4} {incr arm} {
      set names [list [lindex [bits refresh_valid] $arm]]
      lappend names {*}[lrange [bits refresh_address] [expr {7 * $arm}] [expr {7 * $arm + 6}]]
      lappend names {*}[lrange [bits refresh_data] [expr {64 * $arm}] [expr {64 * $arm + 63}]]
      face $names $arm 0 $side
    }

    # clock in the middle of the south side, the buses at its west end
    want [bits clk] S [expr {$side / 2.0}]
    set control {}
    foreach base {rst_n reg_request_valid reg_request_write reg_request_address
      reg_request_data reg_response_valid reg_response_data scan_en scan_in scan_out} {
      lappend control {*}[bits $base]
    }
    want_spread $control S 0 [expr {[llength $control] * $pin_pitch}]
  }
  top {
    # samples on the west edge, grouped by the arm that takes them, from
    # the south: east arm (by the south band), south, west, north arm
    set samples [bits sample_data]
    set slot [expr {$die_height / 4.0}]
    foreach arm {2 1 0 3} place {0 1 2 3} {
      set names [lrange $samples [expr {80 * $arm}] [expr {80 * $arm + 79}]]
      want_spread $names W [expr {$place * $slot}] [expr {($place + 1) * $slot}]
    }
    want [bits sample_valid] W [expr {$die_height / 2.0}]

    # decisions on the east edge, from the south: south, east, north, west arm
    set decisions [bits decision_data]
    foreach arm {1 2 3 0} place {0 1 2 3} {
      set names [lrange $decisions [expr {20 * $arm}] [expr {20 * $arm + 19}]]
      want_spread $names E [expr {$place * $slot}] [expr {($place + 1) * $slot}]
    }
    want [bits decision_valid] E [expr {$die_height / 2.0}]

    # clock at the south-west corner; reset, configuration and scan
    # gathered on the south edge below the configuration engine
    want [bits clk] S $::env(CLOCK_PIN_X)
    set south {}
    foreach base {rst_n config_in_valid config_in_ready config_in_data
      config_out_valid config_out_ready config_out_data scan_en scan_in scan_out} {
      lappend south {*}[bits $base]
    }
    want_spread $south S $::env(SOUTH_PINS_FROM) $::env(SOUTH_PINS_TO)
  }
}

# every port needs a rule
set placed [lsort [lmap entry $::pin_wanted { lindex $entry 0 }]]
if { [llength $placed] != [llength [lsort -unique $placed]] } {
  utl::error FLW 924 "A port has more than one pin rule."
}
dict for {base names} $::pin_ports {
  foreach name $names {
    if { [lsearch -sorted $placed $name] < 0 } {
      utl::error FLW 922 "Port $name has no pin rule."
    }
  }
}

# spread each edge at the least pin pitch, then place
suppress_message PPL 70
set margin 0.5
set edge_length [dict create N $die_width S $die_width E $die_height W $die_height]
foreach edge {N S E W} {
  set layer [expr {$edge in {N S} ? $::env(PIN_LAYER_NORTH_SOUTH) : $::env(PIN_LAYER_EAST_WEST)}]
  set pitch [expr {$::env(PIN_PITCH_TRACKS) * [[$tech findLayer $layer] getPitch] / double($dbu)}]
  set pins [lsort -real -index 2 [lsearch -all -inline -index 1 $::pin_wanted $edge]]
  if { [llength $pins] == 0 } {
    continue
  }
  set low $margin
  set high [expr {[dict get $edge_length $edge] - $margin}]
  set positions {}
  set previous [expr {$low - $pitch}]
  foreach pin $pins {
    set position [expr {max([lindex $pin 2], $previous + $pitch, $low)}]
    lappend positions $position
    set previous $position
  }
  set next [expr {$high + $pitch}]
  for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
    set position [expr {min([lindex $positions $index], $next - $pitch)}]
    lset positions $index $position
    set next $position
  }
  if { [lindex $positions 0] < $low - 1e-6 } {
    utl::error FLW 923 "[llength $pins] pins do not fit on edge $edge at a pitch of $pitch um."
  }
  foreach pin $pins position $positions {
    switch $edge {
      N { set location [list $position $die_height] }
      S { set location [list $position 0] }
      E { set location [list $die_width $position] }
      W { set location [list 0 $position] }
    }
    place_pin -pin_name [lindex $pin 0] -layer $layer -location $location -force_to_die_boundary
  }
  utl::report "Placed [llength $pins] pins on edge $edge."
}
