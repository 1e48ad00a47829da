# the flow sources this inside a procedure, and the procedures below share these
global block die core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Only the samples' registers are kept at their pins. The decision registers stay by the equalizers,
# whose boundary outputs they capture within the top's share of the period. The configuration
# registers stay with the configuration engine: in the south strip the short path from
# config_out_ready to the out_word enables missed hold by 19.7 ps at SS, and repair could not
# delay it within the setup budget of the same input.
set port_patterns {sample_data* sample_valid}
set region_density 0.5
set region_rows 4

# edge of each port pin and its place along that edge
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list W [expr {$x - [$::die xMin]}] E [expr {[$::die xMax] - $x}] \
                 S [expr {$y - [$::die yMin]}] N [expr {[$::die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  list $edge [expr {$edge in {W E} ? $y : $x}]
}

# registers reached from each port through logic alone, or driving it so
set found [dict create]
foreach port [get_ports $port_patterns] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  lassign [pin_edge $bterm] edge position
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    dict lappend found [$inst getName] [list $edge $position]
  }
}
if {![dict size $found]} {
  utl::error FLW 961 "No register is reached from the ports $port_patterns."
}

# each register on the edge of its ports; one that serves two edges is left to the placer
set edges [dict create]
set skipped 0
dict for {name places} $found {
  set sides [lsort -unique [lmap place $places { lindex $place 0 }]]
  if {[llength $sides] != 1} {
    incr skipped
    continue
  }
  dict lappend edges $sides [list $name {*}[lmap place $places { lindex $place 1 }]]
}

# inward room of an edge over a span: from the core's edge to the nearest partition
proc edge_room {edge low high} {
  set room [expr {$edge in {W E} ? [$::core dx] : [$::core dy]}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$edge in {W E}} {
      if {[$box yMax] <= $low || [$box yMin] >= $high} continue
      set gap [expr {$edge eq "W" ? [$box xMin] - [$::core xMin] : [$::core xMax] - [$box xMax]}]
    } else {
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      set gap [expr {$edge eq "S" ? [$box yMin] - [$::core yMin] : [$::core yMax] - [$box yMax]}]
    }
    set room [expr {min($room, $gap)}]
  }
  return $room
}

# one strip along each edge, over the span of its pins and deep enough for its registers
# at the region density; the placer keeps other cells out of it
dict for {edge members} $edges {
  set positions [concat {*}[lmap member $members { lrange $member 1 end }]]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set area 0
  set widest 0
  foreach member $members {
    set master [[$block findInst [lindex $member 0]] getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set span [expr {max($high - $low, $row_height)}]
  set depth [expr {$area / ($region_density * $span)}]
  if {$edge in {W E}} {
    # across the rows: at least two registers side by side, on whole sites
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set depth [expr {int(ceil(max($depth, 2 * $widest) / double($site))) * $site}]
    set extent "[expr {$depth / double($dbu)}] um"
  } else {
    set rows [expr {max($region_rows, int(ceil($depth / double($row_height))))}]
    set depth [expr {$rows * $row_height}]
    set extent "$rows rows"
  }
  set room [edge_room $edge $low $high]
  if {$depth > $room} {
    utl::error FLW 962 "Port registers of edge $edge need [expr {$depth / double($dbu)}] um, the band has [expr {$room / double($dbu)}] um."
  }
  switch $edge {
    W { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
    E { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    S { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
    N { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
  }
  set region [odb::dbRegion_create $block port_registers_$edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region port_registers_$edge]
  foreach member $members {
    $group addInst [$block findInst [lindex $member 0]]
  }
  utl::report [format "Port registers on edge %s: %d in a strip of %s, %.1f to %.1f um." \
    $edge [llength $members] $extent [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
utl::report "Port registers serving two edges, left to the placer: $skipped."
