source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# the lookup strip's region admits only the cells put into it at the
# floorplan, and hold repair from the tree on must place buffers at the pins
# of the memories beside it, so the region is lifted here
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# clock wires are estimated on M5, where the tree runs, rather than at the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# memories come off the clock while the tree is built, since the builder
# would give them a macro tree of their own, clocked well before the
# registers they talk to; cts_post.tcl hangs them on the register tree
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin $::env(MEMORY_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::memory_clock_pins $iterm
    $iterm disconnect
  }
}
utl::report "Memory clock pins taken off the clock: [llength $::memory_clock_pins]."

if { [env_var_equals CLOCK_TRUNK 1] } {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
}
