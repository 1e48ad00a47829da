add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and M6 straps, the M6 straps being the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# half the equalizers' strap pitch, since the banks' clock buffers and the
# memories' single V4 cuts set the drop here
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.488 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 2.7 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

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
