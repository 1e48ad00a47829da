# views are written where a sign-off run leaves its own, so that the flat
# scripts read an estimate and a routed run alike
set level $::env(VIEW_LEVEL)
set out $::env(VIEW_DIR)/$level
file mkdir $out/layout $out/parasitics

# layout
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(VIEW_DEF) holds [[ord::get_db_block] getName], not $level"
}

# parasitics
# the kit has one set of wire resistance and capacitance, so the slow and fast
# corners get the same file
source $::env(VIEW_RC)
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

# netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
write_def $out/layout/final.def

# abstract, for the top's layout to be read on
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/layout/$level.lef
}
