set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop but the reset synchronizer becomes its scan twin, which keeps
# D, CLK and QN and adds SE and SI; the twin is a new instance because
# swapMaster needs equal pin lists
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || ![$master isSequential] } {
    continue
  }
  set name [$inst getName]
  if { [string match $::env(SCAN_KEEP_PLAIN) $name] } {
    lappend kept $name
    continue
  }
  # scan flops and clock gates
  if { [$master findMTerm SE] != "NULL" } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size library] } {
    utl::error FLW 931 "$name ([$master getName]) has no scan twin."
  }
  set twin [$db findMaster "SDF${edge}x${size}_${library}"]
  if { $twin == "NULL" } {
    utl::error FLW 932 "SDF${edge}x${size}_${library} is not loaded."
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::report "Swapped $swapped flops for scan flops; [llength $kept] synchronizer stages kept."
