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

# hold at the endpoint, at the worst corner; a change that leaves its setup
# below the margin scores below every other
proc eco_score { pin } {
  set setup [tcl::mathfunc::min {*}[corner_slacks max -to $pin]]
  if { $setup < $::env(ECO_SETUP_MARGIN) } {
    return [expr {$setup - 1e6}]
  }
  return [tcl::mathfunc::min {*}[corner_slacks min -to $pin]]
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

# endpoints that miss hold at any corner, each with the pin that a delay
# cell is to drive
set endpoints {}
set loads {}
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if { [lsearch -exact $endpoints $pin] >= 0 } {
      continue
    }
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
    }
    lappend endpoints $pin
    lappend loads $load
  }
}
report_endpoints "hold misses before the change: [llength $endpoints]" $endpoints

remove_fillers
global_route -start_incremental

# a register endpoint first takes the SLVT twin of its scan flop where that
# widens the window, since the twin's setup is shorter, then up to
# ECO_MAX_STAGES delay cells go in front of the pin, each stage of the cell
# that scores best
set flop_twins [expr {![env_var_exists_and_non_empty ECO_FLOP_TWINS] || $::env(ECO_FLOP_TWINS)}]
set swapped 0
set resized 0
set buffers {}
foreach pin $endpoints load $loads {
  set cell [get_cells -of_objects $load]
  set master [get_property $cell ref_name]
  if { $flop_twins && ![$pin is_top_level_port]
      && [regexp {^(SDFH\w+_ASAP7_75t_)(L|R)$} $master -> stem] } {
    set window [eco_window $pin]
    set launch [launch_slack $cell]
    replace_cell $cell ${stem}SL
    if { [eco_window $pin] > $window && [launch_slack $cell] >= min($launch, 0) } {
      incr swapped
    } else {
      replace_cell $cell $master
    }
  }
  set best [eco_score $pin]

  for { set stage 0 } { $stage < $::env(ECO_MAX_STAGES) } { incr stage } {
    set index [llength $buffers]
    set buffer [insert_buffer -buffer_cell [lindex $::env(ECO_DELAY_CELLS) 0] -load_pins $load \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set name [get_full_name $buffer]
    set choice ""
    foreach delay_cell $::env(ECO_DELAY_CELLS) {
      replace_cell $name $delay_cell
      set score [eco_score $pin]
      if { $score > $best } {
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
        if { $score > $best } {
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
  utl::report [format "%s: %s, score %.1f ps" [get_full_name $pin] \
    [get_property $cell ref_name] $best]
}
utl::report "Flops on the SLVT twin: $swapped, delay cells: [llength $buffers], drivers resized: $resized."

# new cells are legalized around the rest, which stays where it was routed
set added {}
foreach name $buffers {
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
