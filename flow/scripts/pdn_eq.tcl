add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, and M6 straps where the partition routes on M6; the
# top layer's straps are the partition's supply pins
set pin_layer $::env(MAX_ROUTING_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# wide straps, since the top reads the partition's current at its centre row
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# narrow M6 pins at twice the top's M7 pitch, since M6 carries the wires
# that run along the wide arm over its memories
if { $pin_layer == "M6" } {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
  add_pdn_connect -grid core -layers {M5 M6}
}

# memories, whose M4 supply bars the M5 straps cross
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories [[$inst getMaster] getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo $halo
add_pdn_connect -grid memory -layers {M4 M5}
