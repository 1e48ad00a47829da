add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel and band rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
# at an offset of 1.5 um the router left 24 spacing faults at the pins along
# the north equalizer's south edge, where a channel M5 strap ran on to a pair
# 0.16 um short of the edge; at 0.7 um it left none
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset 0.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.7

# supply mesh over the whole die, fed from the bumps on M9
# straps near the deck's 2 um width limit, with the 1 um spacing that it
# asks of wide wires
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch $::env(MESH_PITCH) \
  -offset [expr {$::env(MESH_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch $::env(MESH_PITCH) \
  -offset [expr {$::env(MESH_PITCH) / 4.0}]

# V6 and V8 arrays need wider cut pitches than pdngen chooses
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined from the top straps by via stacks to their own supply pins
set partitions [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [dict exists $::env(PARTITION_SUPPLY_LAYER) $master] } {
    dict set partitions $master [dict get $::env(PARTITION_SUPPLY_LAYER) $master]
  }
}
dict for {master layer} $partitions {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master
  switch $layer {
    M5 { add_pdn_connect -grid $master -layers {M5 M6} }
    M6 { add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078} }
  }
}
