source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# the driving cell named in the constraints would be counted into every
# arc of the view, so it is left out
set no_driving_cell 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match 6_* $::env(ABSTRACT_STAGE)] } {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

if { [env_var_exists_and_non_empty ABSTRACT_LIB] } {
  write_timing_model $::env(ABSTRACT_LIB)
}
if { [env_var_exists_and_non_empty ABSTRACT_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
