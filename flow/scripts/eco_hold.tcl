source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted wires, port budgets against the built tree
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
if { [env_var_exists_and_non_empty ECO_SDC] } {
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]

proc corner_slacks { side args } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay $side -corner $corner {*}$args]
    if { [llength $paths] } {
      lappend slacks [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

# hold at the endpoint, at the worst corner; setup below the margin weighs a
# thousand times as much, so that no change trades it for hold
proc eco_score { pin } {
  set setup [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]
  set hold [tcl::mathfunc::min {*}[corner_slacks min -to $pin]]
  return [expr {1000.0 * min(0.0, $setup - $::env(ECO_SETUP_MARGIN)) + $hold}]
}

# setup and hold at the endpoint added up, which a delay cell only shares out
proc eco_window { pin } {
  set setup [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]
  set hold [tcl::mathfunc::min {*}[corner_slacks min -to $pin]]
  return [expr {$setup + $hold}]
}

proc launch_slack { cell } {
  set slacks [concat [corner_slacks max -from $cell] [corner_slacks min -from $cell]]
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_endpoints { title pins } {
  puts $title
  foreach pin $pins {
    set line [format "%-40s" [get_full_name $pin]]
    foreach corner $::env(CORNERS) setup [corner_slacks max -to $pin] hold [corner_slacks min -to $pin] {
      append line [format "  %s setup %6.1f hold %6.1f" $corner $setup $hold]
    }
    puts $line
  }
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
    puts [format "%s: worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
  }
}

set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]

# stronger gates for input paths below the setup margin
# what the paths through a cell's nets lack of a margin, summed over their
# endpoints and the corners
proc through_debt { cell delay margin } {
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]]
  set debt 0.0
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -through $pins \
                    -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      set debt [expr {$debt + $margin - [get_property $path slack]}]
    }
  }
  return $debt
}

proc dont_use { master } {
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $master] } {
        return 1
      }
    }
  }
  return 0
}

set sized {}
if { [env_var_exists_and_non_empty ECO_SIZE_INPUTS] && $::env(ECO_SIZE_INPUTS) } {
  set slow_ends {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -corner $corner -from [all_inputs] \
                    -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [lsearch -exact $slow_ends $pin] < 0 } {
        lappend slow_ends $pin
      }
    }
  }
  report_endpoints "input paths below the setup margin: [llength $slow_ends]" $slow_ends

  foreach pin $slow_ends {
    set worst ""
    foreach corner $::env(CORNERS) {
      set path [lindex [find_timing_paths -path_delay max -corner $corner -to $pin] 0]
      if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
    }
    set cells {}
    foreach point [get_property $worst points] {
      set point_pin [get_property $point pin]
      if { [$point_pin is_top_level_port] } {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      if { [lsearch -exact $cells [get_full_name $cell]] < 0 } {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      set master [get_property [get_cells $name] ref_name]
      if { [[$block findInst $name] isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
           || ![regexp {^([A-Z][A-Z0-9]*)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem drive fast flavour] } {
        continue
      }
      # A gate is taken when its endpoint gains and the paths through its nets
      # lack no more of either margin than before, so that a shared tree
      # does not trade other endpoints' hold for this one's setup.
      set cell [get_cells $name]
      set setup [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]
      set setup_debt [through_debt $cell max $::env(ECO_SETUP_MARGIN)]
      set hold_debt [through_debt $cell min $hold_margin]
      set choice $master
      foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */${stem}x*_ASAP7_75t_*] { get_name $lib_cell }]] {
        if { $candidate == $master || [dont_use $candidate]
             || ![regexp "^${stem}x(p?\[0-9\]+)f?_ASAP7_75t_(R|L|SL)\$" $candidate -> other_drive other_flavour]
             || ($other_flavour != $flavour && $other_drive != $drive) } {
          continue
        }
        replace_cell $name $candidate
        set new_setup [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]
        if { $new_setup > $setup + 0.1
             && [through_debt $cell max $::env(ECO_SETUP_MARGIN)] <= $setup_debt + 0.1
             && [through_debt $cell min $hold_margin] <= $hold_debt + 0.1 } {
          set setup $new_setup
          set choice $candidate
        }
      }
      replace_cell $name $choice
      if { $choice != $master && [lsearch -exact $sized $name] < 0 } {
        lappend sized $name
      }
    }
    utl::report [format "%s: setup %.1f ps" [get_full_name $pin] \
      [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]]
  }
  utl::report "Gates sized on input paths: [llength $sized]."
}

# the input pin by which a path enters the last gate of more than one input
# before its endpoint, where that gate and the buffers after it drive nothing
# else
proc gate_entry { path } {
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  for { set index [expr {[llength $pins] - 2}] } { $index >= 1 } { incr index -2 } {
    set output [lindex $pins $index]
    set input [lindex $pins [expr {$index - 1}]]
    set cell [get_cells -of_objects $output]
    if { [get_full_name $cell] != [get_full_name [get_cells -of_objects $input]] } {
      return ""
    }
    if { [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1 } {
      return ""
    }
    if { [llength [get_pins -of_objects $cell -filter "direction == input"]] > 1 } {
      return [get_full_name $input]
    }
  }
  return ""
}

# endpoints that miss hold at any corner, with the gate input by which the
# worst of their hold paths enters
set endpoints {}
set hold_entries [dict create]
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if { [lsearch -exact $endpoints $pin] < 0 } {
      lappend endpoints $pin
    } elseif { $slack >= [lindex [dict get $hold_entries $name] 0] } {
      continue
    }
    dict set hold_entries $name [list $slack [gate_entry $path]]
  }
}

# the pin that a delay cell is to drive for each endpoint
set selected {}
set loads {}
foreach pin $endpoints {
  set load $pin
  if { [$pin is_top_level_port] } {
    # an output port takes its delay in front of the buffer that drives it
    set port [get_ports [get_full_name $pin]]
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if { [llength $load] != 1 } {
      continue
    }
  } else {
    # Where the hold path enters the last gate on another input than the
    # setup path, the delay goes on that input alone, so that the setup path
    # keeps its time. A sample register's enable is such an input.
    set entry [lindex [dict get $hold_entries [get_full_name $pin]] 1]
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if { $entry != "" && $setup_path != "" && [gate_entry $setup_path] != $entry } {
      set load [get_pins $entry]
    }
  }
  lappend selected $pin
  lappend loads $load
}
set endpoints $selected
report_endpoints "hold misses before the change: [llength $endpoints]" $endpoints

remove_fillers
global_route -start_incremental

# a register endpoint first takes the SLVT twin of its scan flop where that
# widens the window, since the twin's setup is shorter, then up to
# ECO_MAX_STAGES delay cells go in front of the pin, each stage of the cell
# that scores best
# up to ECO_MAX_STAGES delay cells in front of a pin, each stage of the cell
# that scores best; returns the score and the cells that stay
proc delay_stages { pin load best } {
  global buffers
  set kept {}
  for { set stage 0 } { $stage < $::env(ECO_MAX_STAGES) } { incr stage } {
    set index [llength $buffers]
    set buffer [insert_buffer -buffer_cell [lindex $::env(ECO_DELAY_CELLS) 0] -load_pins $load \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set name [get_full_name $buffer]
    set choice ""
    foreach delay_cell $::env(ECO_DELAY_CELLS) {
      replace_cell $name $delay_cell
      set score [eco_score $pin]
      if { $score > $best + 0.05 } {
        set best $score
        set choice $delay_cell
      }
    }
    if { $choice == "" } {
      # the name is checked first, since remove_buffers with no match strips every buffer
      if { $name != "" } {
        remove_buffers $name
      }
      break
    }
    replace_cell $name $choice
    lappend buffers $name
    lappend kept $name
  }
  return [list $best $kept]
}

# delay at each place in turn until hold meets the margin
proc place_delay { pin places best margin } {
  set kept {}
  foreach place $places {
    lassign [delay_stages $pin $place $best] best added
    lappend kept {*}$added
    if { $best >= $margin } {
      break
    }
  }
  return [list $best $kept]
}

# buffers on the endpoint's worst hold path that drive nothing else, which
# can move to SLVT in their own footprint
proc chain_buffers { pin } {
  set found {}
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [$point_pin is_top_level_port] || [get_property $point_pin direction] != "output" } {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    if { ![regexp {^BUF\w+_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]
         || [[ord::get_db_block] findInst [get_full_name $cell]] == "NULL"
         || [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch] } {
      continue
    }
    if { [llength [get_pins -of_objects [get_nets -of_objects $point_pin] -filter "direction == input"]] == 1 } {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

# A register endpoint first takes the SLVT twin of its scan flop where that
# widens the window, since the twin's setup is shorter. Delay cells then go
# in front of the pin. Where hold still misses, a buffer of the hold path
# moves to SLVT, which gives back more setup at the slow corner than hold at
# the fast one, and the delay cells are tried again; the pair stays only if
# the score rises.
set flop_twins [expr {![env_var_exists_and_non_empty ECO_FLOP_TWINS] || $::env(ECO_FLOP_TWINS)}]
set chain_swaps [expr {[env_var_exists_and_non_empty ECO_CHAIN_SWAPS] && $::env(ECO_CHAIN_SWAPS)}]
set swapped 0
set resized 0
set chained 0
set buffers {}
foreach pin $endpoints load $loads {
  set cell [get_cells -of_objects $pin]
  if { $flop_twins && ![$pin is_top_level_port]
      && [regexp {^(SDFH\w+_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem] } {
    set master [get_property $cell ref_name]
    set window [eco_window $pin]
    set launch [launch_slack $cell]
    replace_cell $cell ${stem}SL
    if { [eco_window $pin] > $window && [launch_slack $cell] >= min($launch, 0) } {
      incr swapped
    } else {
      replace_cell $cell $master
    }
  }

  # a gate input first, then the endpoint's own pin, where another input
  # misses hold too
  set places [list $load]
  if { [get_full_name $load] != [get_full_name $pin] && ![$pin is_top_level_port] } {
    lappend places $pin
  }
  lassign [place_delay $pin $places [eco_score $pin] $hold_margin] best kept

  if { $chain_swaps && $best < $hold_margin } {
    foreach chain_cell [chain_buffers $pin] {
      set chain_master [get_property [get_cells $chain_cell] ref_name]
      regexp {^(BUF\w+_ASAP7_75t_)(L|R)$} $chain_master -> stem
      replace_cell $chain_cell ${stem}SL
      lassign [place_delay $pin $places [eco_score $pin] $hold_margin] score added
      if { $score > $best + 0.05 } {
        set best $score
        incr chained
      } else {
        foreach name $added {
          remove_buffers $name
          set buffers [lsearch -all -inline -not -exact $buffers $name]
        }
        replace_cell $chain_cell $chain_master
      }
      if { $best >= $hold_margin } {
        break
      }
    }
  }

  # where no delay cell fits, the buffer that drives the pin alone can still
  # move to a slower threshold voltage in its own footprint
  set net [get_nets -of_objects $load]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set net_loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $driver] == 1 && [llength $net_loads] == 1 } {
    set driver_cell [get_cells -of_objects $driver]
    set driver_master [get_property $driver_cell ref_name]
    if { [regexp {^(BUF\w+_ASAP7_75t_)(SL|L|R)$} $driver_master -> stem] } {
      set choice $driver_master
      foreach flavour {SL L R} {
        replace_cell $driver_cell $stem$flavour
        set score [eco_score $pin]
        if { $score > $best + 0.05 } {
          set best $score
          set choice $stem$flavour
        }
      }
      replace_cell $driver_cell $choice
      if { $choice != $driver_master } {
        incr resized
      }
    }
  }
  utl::report [format "%s: %s, %s, score %.1f" [get_full_name $pin] \
    [get_property $cell ref_name] [get_full_name $load] $best]
}
utl::report "Flops on the SLVT twin: $swapped, delay cells: [llength $buffers], drivers resized: $resized, hold-path buffers on SLVT: $chained."

# new cells are legalized around the rest, which stays where it was routed
set added {}
foreach name [concat $buffers $sized] {
  lappend added [$block findInst $name]
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on the new cells lose their wires and are routed again
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "Nets rerouted: $rerouted."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing on the routed change
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_endpoints "the same endpoints after the change" $endpoints
report_design_area

# a change inside the flow writes the routed stage again, which the final
# stage then reads as it would the router's
if { [env_var_exists_and_non_empty ECO_OUTPUT] } {
  write_db $::env(ECO_OUTPUT)
} else {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v
}
