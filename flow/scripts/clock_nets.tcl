# nets of a clock tree, from the clock port down through buffers, inverters
# and clock gates; a net is a leaf where it reaches a register or a macro,
# and gated where a clock gate stands above it
proc clock_tree_nets { port } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaves {}
  set branches {}
  set gated {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net behind_gate
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set gate [string match ICG* [$master getName]]
      if { [$master isBlock] || [$master isSequential] && !$gate } {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [expr {$behind_gate || $gate}]]
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    } else {
      lappend branches $net
    }
    if { $behind_gate } {
      lappend gated $net
    }
  }
  return [list $leaves $branches $gated]
}
